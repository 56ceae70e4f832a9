// Single-port 256x128 SRAM with separate read and write requests. The macro's clock is gated so that it
// sees an edge only in a clock that carries a read or a write, and the read-data holder's clock only in the
// clock after a read.
module sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic [7:0]   address;
  logic [127:0] macro_data;
  logic         access;
  logic         macro_clk;
  logic         read_pending;
  logic         holder_clk;

  assign address = write_enable ? write_address : read_address;
  assign access = read_enable | write_enable;

  clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (access),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // Read data is held here for the stores' fixed latency: it loads in the clock after a read and holds
  // until the next read.
  always_ff @(posedge clk) begin
    read_pending <= read_enable;
  end

  clock_gate u_holder_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (holder_clk)
  );

  always_ff @(posedge holder_clk) begin
    read_data <= macro_data;
  end

`ifndef SYNTHESIS
  // One request a clock, and no unknown request once the pix domain has been reset. Requests before the
  // first edge that samples the reset are not judged. The reset is reached by an upward name, so the SRAM
  // elaborates only inside millpond_shr.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (u_pix_reset_sync.reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    assert (!(reset_seen && $isunknown({read_enable, write_enable})))
      else $error("sram_256x128: unknown request after reset");
    assert (!(read_enable === 1'b1 && write_enable === 1'b1))
      else $error("sram_256x128: read and write requested in one clock");
  end
`endif

endmodule
