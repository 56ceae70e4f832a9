// Scan shift through every chain of the laid-out netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int PATTERN = 64;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD = 10.0;

  logic        pix_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic [9:0]  scan_in = '0;
  wire  [9:0]  scan_out;
  wire         m_axis_tvalid;
  wire  [47:0] m_axis_tdata;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  wire         csr_ack;
  wire  [31:0] csr_rdata;

`ifdef LEVEL_4K
  millpond_shr_4k dut (
`else
  millpond_shr dut (
`endif
    .pix_clk       (pix_clk),
    .pix_rst_n     (1'b1),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (1'b1),
    .s_axis_tvalid (1'b0),
    .s_axis_tdata  (48'h0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .csr_req       (1'b0),
    .csr_we        (1'b0),
    .csr_addr      (8'h00),
    .csr_wdata     (32'h0),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2) pix_clk = ~pix_clk;
  always #(PERIOD / 2) cfg_clk = ~cfg_clk;

  // Pattern
  // Each chain gets a marker of its own ahead of an alternating tail. The marker holds three ones in a row,
  // which the tail never does, so a chain that is one or more flops long or short can't match.
  function automatic logic pattern_bit(int chain, int index);
    logic [15:0] marker;
    marker = {4'b1110, 4'(chain), ~4'(chain), 4'b0010};
    if (index < 0) return 1'bx;
    if (index < 16) return marker[15 - index];
    return 1'(index % 2);
  endfunction

  int length [CHAINS];
  logic observed [CHAINS][MAX_LENGTH + PATTERN + 1];
  int cycles;

  // Chain lengths from the stitch listing
  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("FAIL scan shift: no length given for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("FAIL scan shift: chain %0d length %0d out of range", chain, length[chain]);
        $fatal(1);
      end
      cycles = length[chain] + PATTERN > cycles ? length[chain] + PATTERN : cycles;
    end
  end

  // Shift
  // Both clocks rise together. Every falling edge first records scan_out and then sets scan_in for the next
  // rising edge, so the bit applied after n edges is seen after n + length edges.
  initial begin
    int edges;
    #1;
    for (edges = 0; edges < cycles; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, edges);
      end
      @(negedge pix_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][edges + 1] = scan_out[chain];
      end
    end
    report();
  end

  // A run that doesn't end is a failure
  initial begin
    #(50us);
    $display("FAIL scan shift: time-out at %0t", $realtime);
    $fatal(1);
  end

  // Where the marker came out, for the failure message
  function automatic string marker_found(int chain);
    for (int delay = 1; delay + 16 <= cycles; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        bit match = 1;
        for (int index = 0; index < 16; index++) begin
          if (observed[chain][delay + index] !== (pattern_bit(chain, index) ^ inverted[0])) match = 0;
        end
        if (match) return $sformatf("marker seen after %0d clocks%s", delay, inverted ? ", inverted" : "");
      end
    end
    return "marker never seen";
  endfunction

  task automatic report();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic inverted;
      int wrong = 0;
      int first = -1;
      inverted = 1'(length[chain] % 2);
      for (int index = 0; index < PATTERN; index++) begin
        logic expected;
        expected = pattern_bit(chain, index) ^ inverted;
        if (observed[chain][length[chain] + index] !== expected) begin
          wrong++;
          if (first < 0) first = index;
        end
      end
      if (wrong == 0) begin
        $display("pass chain %0d: %0d flops, pattern out after %0d clocks%s", chain, length[chain],
                 length[chain], inverted ? ", inverted" : "");
      end else begin
        failures++;
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong from bit %0d, %s", chain, length[chain],
                 wrong, PATTERN, first, marker_found(chain));
      end
    end
    if (failures == 0) begin
      $display("PASS scan shift: %0d chains, %0d clocks", CHAINS, cycles);
      $finish;
    end
    $display("FAIL scan shift: %0d of %0d chains broken", failures, CHAINS);
    $fatal(1);
  endtask

endmodule
