// Reset synchronizer, asynchronous pin to synchronous active-high reset
module reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic scan_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= reset_n_pin;
    second_stage <= first_stage;
  end

  // Scan shift must not reset the design, so scan_mode holds the reset inactive.
  assign reset = ~second_stage & ~scan_mode;

endmodule
