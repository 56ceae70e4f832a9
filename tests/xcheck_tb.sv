// Control outputs known after reset, from an all-X start
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real PIX_PERIOD = 0.8417;
  localparam real CFG_PERIOD = 10.0;
  localparam int RESET_CYCLES = 4;
  localparam int PIX_CYCLES = 800;
  localparam int LINES = 4;
  localparam int BEATS = 16;
  localparam int GAP = 40;

  // Level under test
`ifdef LEVEL_4K
  localparam logic [31:0] EXPECTED_ID = 32'h4D50_344B;
`else
  localparam logic [31:0] EXPECTED_ID = 32'h4D50_5348;
`endif

  initial $timeformat(-9, 3, " ns", 0);

  logic pix_clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #(PIX_PERIOD / 2.0) pix_clk = ~pix_clk;
  always #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;

  // Every input starts unknown
  logic        pix_rst_n;
  logic        cfg_rst_n;
  logic        s_axis_tvalid;
  logic [47:0] s_axis_tdata;
  logic        s_axis_tuser;
  logic        s_axis_tlast;
  logic        m_axis_tvalid;
  logic [47:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        csr_req;
  logic        csr_we;
  logic [7:0]  csr_addr;
  logic [31:0] csr_wdata;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        scan_en;
  logic        scan_mode;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

`ifdef LEVEL_4K
  millpond_shr_4k dut (
`else
  millpond_shr dut (
`endif
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .csr_req       (csr_req),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // A bad run for the check's own test: the pix reset pin is never asserted.
  bit skip_pix_reset;
  initial skip_pix_reset = $test$plusargs("no_pix_reset");

  // Edges counted from the fall of each reset pin
  int pix_edges = -1;
  int cfg_edges = -1;
  int failures = 0;
  int beats_out = 0;
  int frames_out = 0;
  realtime pix_armed;
  realtime cfg_armed;

  always @(posedge pix_clk) if (pix_edges >= 0) pix_edges++;
  always @(posedge cfg_clk) if (cfg_edges >= 0) cfg_edges++;

  // Pixel domain reset and video
  // Idle beats carry unknown data, since nothing may depend on tdata while tvalid is low.
  initial begin
    repeat (2) @(negedge pix_clk);
    pix_rst_n = skip_pix_reset ? 1'b1 : 1'b0;
    {s_axis_tvalid, s_axis_tuser, s_axis_tlast} = '0;
    s_axis_tdata = 'x;
    {scan_en, scan_mode, scan_in} = '0;
    pix_edges = 0;
    repeat (RESET_CYCLES) @(negedge pix_clk);
    pix_rst_n = 1'b1;

    repeat (300) @(negedge pix_clk);
    for (int line = 0; line < LINES; line++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        s_axis_tvalid = 1'b1;
        s_axis_tuser = line == 0 && beat == 0;
        s_axis_tlast = beat == BEATS - 1;
        s_axis_tdata = {12'(2048 + beat), 12'(2048 - beat), 12'(64 * line + 4 * beat + 1), 12'(64 * line + 4 * beat)};
        @(negedge pix_clk);
      end
      {s_axis_tvalid, s_axis_tuser, s_axis_tlast} = '0;
      s_axis_tdata = 'x;
      repeat (GAP) @(negedge pix_clk);
    end

    wait (pix_edges >= PIX_CYCLES);
    @(negedge pix_clk);
    finish();
  end

  // Register domain reset and a commit of ENABLE
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    csr_req = 1'b1;
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    do @(negedge cfg_clk); while (csr_ack !== 1'b1);
    read_data = csr_rdata;
    csr_req = 1'b0;
    do @(negedge cfg_clk); while (csr_ack !== 1'b0);
  endtask

  initial begin
    logic [31:0] read_data;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    {csr_req, csr_we, csr_addr, csr_wdata} = '0;
    cfg_edges = 0;
    repeat (RESET_CYCLES) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;

    repeat (3) @(negedge cfg_clk);
    access(1'b1, 8'h01, 32'h1, read_data);
    access(1'b1, 8'h02, 32'h1, read_data);
    access(1'b0, 8'h00, 32'h0, read_data);
    if (read_data !== EXPECTED_ID) begin
      $display("[%t] ERROR ID read %h", $realtime, read_data);
      failures++;
    end
  end

  // A run that doesn't end is a failure
  initial begin
    #(5us);
    $display("FAIL xcheck: time-out at %t", $realtime);
    $fatal(1);
  end

  // Monitors
  // A domain is in reset from the second edge after its pin falls. The output registers of the video take
  // the reset on the edge after that, while csr_ack is masked by the reset at once.
  always @(negedge pix_clk) begin
    if (pix_edges == 3) pix_armed = $realtime;
    if (pix_edges >= 3) begin
      if ($isunknown({m_axis_tvalid, m_axis_tuser, m_axis_tlast})) begin
        failures++;
        if (failures <= 10) begin
          $display("[%t] ERROR unknown video control, tvalid %b tuser %b tlast %b, %0d pix_clk edges after reset",
                   $realtime, m_axis_tvalid, m_axis_tuser, m_axis_tlast, pix_edges);
        end
      end
      if (m_axis_tvalid === 1'b1) beats_out++;
      if (m_axis_tvalid === 1'b1 && m_axis_tuser === 1'b1) frames_out++;
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_edges == 2) cfg_armed = $realtime;
    if (cfg_edges >= 2 && $isunknown(csr_ack)) begin
      failures++;
      if (failures <= 10) begin
        $display("[%t] ERROR unknown csr_ack %b, %0d cfg_clk edges after reset", $realtime, csr_ack, cfg_edges);
      end
    end
  end

  task automatic finish();
    if (beats_out != LINES * BEATS || frames_out != 1) begin
      $display("[%t] ERROR %0d beats and %0d frame starts left, %0d and 1 expected", $realtime, beats_out,
               frames_out, LINES * BEATS);
      failures++;
    end
    if (failures == 0) begin
      $display("PASS xcheck: video controls known from %.1f ns, csr_ack from %.1f ns, %0d beats out, %0d pix_clk cycles",
               pix_armed, cfg_armed, beats_out, pix_edges);
      $finish;
    end
    $display("FAIL xcheck: %0d unknown or wrong samples%s", failures, skip_pix_reset ? ", pix_rst_n never asserted" : "");
    $fatal(1);
  endtask

endmodule
