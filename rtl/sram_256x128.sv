// Single-port 256x128 SRAM with separate read and write requests
module sram_256x128 (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic [7:0]   address;
  logic [127:0] macro_data;
  logic         read_pending;

  assign address = write_enable ? write_address : read_address;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (read_enable | write_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // Read data is held here because the macro drives unknown data after an idle cycle.
  always_ff @(posedge clk) begin
    read_pending <= read_enable;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

  // One request a clock. Unknown requests before the first reset edge are not judged.
  always_ff @(posedge clk) begin
    assert (!(read_enable === 1'b1 && write_enable === 1'b1))
      else $error("sram_256x128: read and write requested in one clock");
  end

endmodule
