// Previous line's envelopes, four pixels to a word, in one SRAM for every 960 pixels
// of the longest line. Word w is in bank w mod BANKS at address w div BANKS. A word
// is read on its even beat and the two pixel pairs return on that beat and the
// next, four clocks after the request. The write gathers both pairs of a word and
// lands nine clocks after its read, on an odd clock, so a bank never sees a read
// and a write together on a legal raster.
module line_store #(
  parameter int LINE_PIXELS = 7680
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [10:0] read_word,
  input  logic [3:0]  select_beat_index,
  output logic [63:0] previous_pair,
  input  logic        write_valid,
  input  logic [11:0] write_beat_index,
  input  logic [63:0] write_pair
);

  localparam int BANKS = LINE_PIXELS / 960;
  localparam int BANK_BITS = $clog2(BANKS);

  // write word, even pair then odd pair
  logic         write_even_pair;
  logic         write_odd_pair;
  logic         even_pair_clk;
  logic         odd_pair_clk;
  logic [63:0]  even_pair;
  logic [63:0]  odd_pair;
  logic [7:0]   write_address;
  logic [BANKS-1:0] write_bank;

  assign write_even_pair = write_valid & ~write_beat_index[0];
  assign write_odd_pair = write_valid & write_beat_index[0];

  clock_gate u_even_pair_gate (
    .clk         (clk),
    .enable      (write_even_pair),
    .test_enable (scan_en),
    .gated_clk   (even_pair_clk)
  );

  clock_gate u_odd_pair_gate (
    .clk         (clk),
    .enable      (write_odd_pair),
    .test_enable (scan_en),
    .gated_clk   (odd_pair_clk)
  );

  always_ff @(posedge even_pair_clk) begin
    even_pair <= write_pair;
  end

  always_ff @(posedge odd_pair_clk) begin
    odd_pair <= write_pair;
    write_address <= write_beat_index[BANK_BITS + 1 +: 8];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_bank <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        write_bank[bank] <= write_odd_pair & (write_beat_index[BANK_BITS:1] == BANK_BITS'(bank));
      end
    end
  end

  // banks
  logic [BANKS-1:0] read_bank;
  logic [63:0]      bank_pair [2 * BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [127:0] read_data;

    // A write wins over a read of the same bank, which only an illegal raster can ask for.
    assign read_bank[bank] = read_enable & (read_word[BANK_BITS-1:0] == BANK_BITS'(bank)) & ~write_bank[bank];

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
      assert (!(reset_seen && $isunknown({read_bank[bank], write_bank[bank]})))
        else $error("line_store: unknown request of bank %0d after reset", bank);
      assert (!(read_enable === 1'b1 && read_word[BANK_BITS-1:0] === BANK_BITS'(bank) && write_bank[bank] === 1'b1
                && raster_broken !== 1'b1))
        else $error("line_store: read and write of bank %0d meet on line %0d", bank, u_video_input.pixel_line_index);
    end
`endif

    sram_256x128 u_sram (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_bank[bank]),
      .read_address  (read_word[BANK_BITS +: 8]),
      .write_enable  (write_bank[bank]),
      .write_address (write_address),
      .write_data    ({odd_pair, even_pair}),
      .read_data     (read_data)
    );

    assign bank_pair[2 * bank] = read_data[63:0];
    assign bank_pair[2 * bank + 1] = read_data[127:64];
  end

  // return across the SRAM row
  logic [63:0] selected_pair;

  always_ff @(posedge clk) begin
    selected_pair <= bank_pair[select_beat_index[BANK_BITS:0]];
    previous_pair <= selected_pair;
  end

endmodule
