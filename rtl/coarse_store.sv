// Coarse store: merged rows in pairs 0 and 1, unmerged L1 row in pair 2
module coarse_store (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [5:0]       read_enable,
  input  logic [5:0][7:0]  read_address,
  input  logic [5:0]       write_enable,
  input  logic [5:0][7:0]  write_address,
  input  logic [5:0][87:0] write_data,
  output logic [5:0][87:0] read_data
);

  for (genvar bank = 0; bank < 6; bank++) begin : g_bank
    logic         read_request;
    logic [127:0] word;

    // A write and a read can only meet on an illegal raster, and then the read is dropped.
    assign read_request = read_enable[bank] & ~write_enable[bank];

    sram_256x128 u_sram (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_request),
      .read_address  (read_address[bank]),
      .write_enable  (write_enable[bank]),
      .write_address (write_address[bank]),
      .write_data    ({40'd0, write_data[bank]}),
      .read_data     (word)
    );

    assign read_data[bank] = word[87:0];
  end

endmodule
