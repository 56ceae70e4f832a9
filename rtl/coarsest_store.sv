// Coarsest store: unmerged L2 row at words 0 to 119, L3 row at words 128 to 157
module coarsest_store (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic         read_request;
  logic [127:0] word;

  // A write and a read can only meet on an illegal raster, and then the read is dropped.
  assign read_request = read_enable & ~write_enable;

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
    assert (!(reset_seen && $isunknown({read_enable, write_enable})))
      else $error("coarsest_store: unknown request of SRAM 0 after reset");
    assert (!(read_enable === 1'b1 && write_enable === 1'b1 && raster_broken !== 1'b1))
      else $error("coarsest_store: read and write of SRAM 0 meet on line %0d", u_video_input.pixel_line_index);
  end
`endif

  sram_256x128 u_sram (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_request),
    .read_address  (read_address),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({64'd0, write_data}),
    .read_data     (word)
  );

  assign read_data = word[63:0];

endmodule
