// One full-resolution max envelope for two pixels a clock, from the vertical
// term to the unrolled horizontal loop. The terms that can leave 0 to 65535
// are formed outside the loop with their sign or carry kept, so the loop
// register holds only the odd pixel's envelope and takes max(W1, E - 2dh) in
// one compare of E with W1 + 2dh. The min envelope runs through this same
// module on complemented samples and envelopes.
module envelope_loop (
  input  logic        clk,
  input  logic [7:0]  decay_h,
  input  logic [7:0]  decay_v,
  input  logic [8:0]  decay_sum,
  input  logic [15:0] early_sample_even,
  input  logic [15:0] early_sample_odd,
  input  logic [15:0] sample_even,
  input  logic [15:0] sample_odd,
  input  logic [15:0] previous_even,
  input  logic [15:0] previous_odd,
  input  logic        first_line,
  input  logic        restart,
  output logic [15:0] envelope_even,
  output logic [15:0] envelope_odd
);

  logic signed [16:0] decay_h_term;
  logic signed [16:0] decay_sum_term;

  assign decay_h_term = {9'd0, decay_h};
  assign decay_sum_term = {8'd0, decay_sum};

  // stage 5: sample terms
  logic signed [16:0] early_sample_even_term;
  logic [16:0]        even_sample_raised;
  logic [16:0]        odd_sample_raised;
  logic signed [16:0] even_sample_lowered;

  assign early_sample_even_term = {1'b0, early_sample_even};

  always_ff @(posedge clk) begin
    even_sample_raised <= {1'b0, early_sample_even} + {9'd0, decay_v};
    odd_sample_raised <= {1'b0, early_sample_odd} + {9'd0, decay_v};
    even_sample_lowered <= early_sample_even_term - decay_h_term;
  end

  // stage 6: vertical terms
  logic               keep_even_sample;
  logic               keep_odd_sample;
  logic signed [16:0] previous_even_term;
  logic signed [16:0] previous_even_lowered;
  logic [15:0]        vertical_even;
  logic [15:0]        vertical_odd;
  logic signed [16:0] vertical_even_lowered;

  assign keep_even_sample = first_line | (even_sample_raised >= {1'b0, previous_even});
  assign keep_odd_sample = first_line | (odd_sample_raised >= {1'b0, previous_odd});
  assign previous_even_term = {1'b0, previous_even};
  assign previous_even_lowered = previous_even_term - decay_sum_term;

  // The 16-bit difference P - dv is taken only where it exceeds the sample, so it never wraps.
  always_ff @(posedge clk) begin
    vertical_even <= keep_even_sample ? sample_even : previous_even - {8'd0, decay_v};
    vertical_odd <= keep_odd_sample ? sample_odd : previous_odd - {8'd0, decay_v};
    vertical_even_lowered <= keep_even_sample ? even_sample_lowered : previous_even_lowered;
  end

  // stage 7: pair terms W1 and T
  logic signed [16:0] vertical_odd_term;
  logic               choose_odd_vertical;
  logic [16:0]        odd_vertical_raised;
  logic [16:0]        even_vertical_raised;
  logic [15:0]        odd_local;
  logic [16:0]        odd_threshold;
  logic [15:0]        even_vertical;
  logic [16:0]        even_threshold;

  assign vertical_odd_term = {1'b0, vertical_odd};
  assign choose_odd_vertical = vertical_odd_term >= vertical_even_lowered;
  assign odd_vertical_raised = {1'b0, vertical_odd} + {8'd0, decay_h, 1'b0};
  assign even_vertical_raised = {1'b0, vertical_even} + {9'd0, decay_h};

  // W1 is never negative, so T = W1 + 2dh keeps its carry but needs no sign.
  always_ff @(posedge clk) begin
    odd_local <= choose_odd_vertical ? vertical_odd : vertical_even_lowered[15:0];
    odd_threshold <= choose_odd_vertical ? odd_vertical_raised : even_vertical_raised;
    even_vertical <= vertical_even;
    even_threshold <= even_vertical_raised;
  end

  // stage 8: loop
  logic        decay_odd;
  logic        decay_even;
  logic [15:0] odd_envelope;
  logic [15:0] even_envelope;

  assign decay_odd = ~restart & ({1'b0, odd_envelope} > odd_threshold);
  assign decay_even = ~restart & ({1'b0, odd_envelope} > even_threshold);

  always_ff @(posedge clk) begin
    odd_envelope <= decay_odd ? odd_envelope - {7'd0, decay_h, 1'b0} : odd_local;
    even_envelope <= decay_even ? odd_envelope - {8'd0, decay_h} : even_vertical;
  end

  assign envelope_even = even_envelope;
  assign envelope_odd = odd_envelope;

endmodule
