// Coarse store: merged rows in pairs 0 and 1, unmerged L1 row in pair 2. The pyramid and the
// upsampler address a pair as two banks, even words in the first and odd words in the second,
// word m at address m >> 1. With lines of up to 7680 pixels each bank is an SRAM. With lines of
// up to 3840 pixels a row fits one SRAM at address m, and the pair's two banks share it.
module coarse_store #(
  parameter int LINE_PIXELS = 7680
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [5:0]       read_enable,
  input  logic [5:0][7:0]  read_address,
  input  logic [5:0]       write_enable,
  input  logic [5:0][7:0]  write_address,
  input  logic [5:0][87:0] write_data,
  output logic [5:0][87:0] read_data
);

  localparam int SRAMS = (LINE_PIXELS > 3840) ? 6 : 3;

  // SRAM requests
  logic [SRAMS-1:0]       sram_read;
  logic [SRAMS-1:0][7:0]  sram_read_address;
  logic [SRAMS-1:0]       sram_write;
  logic [SRAMS-1:0][7:0]  sram_write_address;
  logic [SRAMS-1:0][87:0] sram_write_data;
  logic [SRAMS-1:0][87:0] sram_read_data;

  if (SRAMS == 6) begin : g_split
    assign sram_read = read_enable;
    assign sram_read_address = read_address;
    assign sram_write = write_enable;
    assign sram_write_address = write_address;
    assign sram_write_data = write_data;
    assign read_data = sram_read_data;
  end else begin : g_shared
    // A word's parity is the bank that asks for it, so the odd bank's request gives the low address
    // bit. The pyramid drives both banks of a pair with the same write data.
    for (genvar pair = 0; pair < 3; pair++) begin : g_pair
      assign sram_read[pair] = read_enable[2 * pair] | read_enable[2 * pair + 1];
      assign sram_read_address[pair] = {read_address[2 * pair][6:0], read_enable[2 * pair + 1]};
      assign sram_write[pair] = write_enable[2 * pair] | write_enable[2 * pair + 1];
      assign sram_write_address[pair] = {write_address[2 * pair][6:0], write_enable[2 * pair + 1]};
      assign sram_write_data[pair] = write_data[2 * pair];
      assign read_data[2 * pair] = sram_read_data[pair];
      assign read_data[2 * pair + 1] = sram_read_data[pair];

`ifndef SYNTHESIS
      // Reads of both banks in one clock become one read of the odd word, which the even bank then
      // takes as its own. Like the SRAM collisions below, this is judged on legal frames only, and the
      // requests must be known once the pix domain has been reset.
      logic raster_broken;
      logic reset_seen = 1'b0;

      always_ff @(posedge clk) begin
        raster_broken <= u_video_input.error_event | (raster_broken & ~u_video_input.frame_start);
        if (u_pix_reset_sync.reset === 1'b1) begin
          reset_seen <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        assert (!(reset_seen && $isunknown({read_enable[2 * pair], read_enable[2 * pair + 1]})))
          else $error("coarse_store: unknown read request of pair %0d after reset", pair);
        assert (!(read_enable[2 * pair] === 1'b1 && read_enable[2 * pair + 1] === 1'b1 && raster_broken !== 1'b1))
          else $error("coarse_store: reads of both banks of pair %0d meet in one clock on line %0d", pair,
                      u_video_input.pixel_line_index);
      end
`endif
    end
  end

  for (genvar bank = 0; bank < SRAMS; bank++) begin : g_bank
    logic         read_request;
    logic [127:0] word;

    // A write and a read can only meet on an illegal raster, and then the read is dropped.
    assign read_request = sram_read[bank] & ~sram_write[bank];

`ifndef SYNTHESIS
    // Collisions are judged on legal frames only, from the first frame start after the last raster error. The
    // input's raster tracking is reached by an upward name, so the store elaborates only inside millpond_shr.
    // A request must be known from the clock after the first edge that samples the pix reset, also reached
    // by an upward name.
    logic raster_broken;
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      raster_broken <= u_video_input.error_event | (raster_broken & ~u_video_input.frame_start);
      if (u_pix_reset_sync.reset === 1'b1) begin
        reset_seen <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      assert (!(reset_seen && $isunknown({sram_read[bank], sram_write[bank]})))
        else $error("coarse_store: unknown request of SRAM %0d after reset", bank);
      assert (!(sram_read[bank] === 1'b1 && sram_write[bank] === 1'b1 && raster_broken !== 1'b1))
        else $error("coarse_store: read and write of SRAM %0d meet on line %0d", bank, u_video_input.pixel_line_index);
    end
`endif

    sram_256x128 u_sram (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_request),
      .read_address  (sram_read_address[bank]),
      .write_enable  (sram_write[bank]),
      .write_address (sram_write_address[bank]),
      .write_data    ({40'd0, sram_write_data[bank]}),
      .read_data     (word)
    );

    assign sram_read_data[bank] = word[87:0];
  end

endmodule
