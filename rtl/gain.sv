// Gains applied to Y, Cb and Cr, clamps and the output register, stages 24 to 28.
// Luma is scaled by its own pixel's gain and chroma, centred on 2048, by the
// beat's chroma gain. With the enable shadow clear the delayed input beat leaves
// unchanged through the same output register.
module gain (
  input  logic             clk,
  input  logic             reset,
  input  logic             enable,

  input  logic [1:0][13:0] gain_luma,
  input  logic [13:0]      gain_chroma,
  input  logic [47:0]      data_stage24,

  input  logic [47:0]      data_stage27,
  input  logic             valid_stage27,
  input  logic             user_stage27,
  input  logic             last_stage27,

  output logic             m_axis_tvalid,
  output logic [47:0]      m_axis_tdata,
  output logic             m_axis_tuser,
  output logic             m_axis_tlast
);

  // stage 25: products in halves
  logic [1:0][18:0]        luma_high_25;
  logic [1:0][18:0]        luma_low_25;
  logic [1:0][11:0]        chroma_centred;
  logic [1:0][13:0]        chroma_gain;
  logic [1:0][18:0]        chroma_high_25;
  logic [1:0][18:0]        chroma_low_25;

  // C - 2048 of a 12-bit sample is the sample with its top bit inverted.
  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      chroma_centred[channel] = data_stage24[24 + 12 * channel +: 12] ^ 12'h800;
      chroma_gain[channel] = gain_chroma;
    end
  end

  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      luma_high_25[pixel] <= data_stage24[12 * pixel +: 12] * gain_luma[pixel][13:7];
      luma_low_25[pixel] <= data_stage24[12 * pixel +: 12] * gain_luma[pixel][6:0];
    end
    for (int channel = 0; channel < 2; channel++) begin
      chroma_high_25[channel] <= 19'($signed(chroma_centred[channel]) * $signed({1'b0, chroma_gain[channel][13:7]}));
      chroma_low_25[channel] <= 19'($signed(chroma_centred[channel]) * $signed({1'b0, chroma_gain[channel][6:0]}));
    end
  end

  // stage 26: products
  logic [1:0][25:0]        luma_product_26;
  logic [1:0][25:0]        chroma_product_26;

  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      luma_product_26[pixel] <= (26'(luma_high_25[pixel]) << 7) + 26'(luma_low_25[pixel]);
    end
    for (int channel = 0; channel < 2; channel++) begin
      chroma_product_26[channel] <= (26'($signed(chroma_high_25[channel])) <<< 7) + 26'($signed(chroma_low_25[channel]));
    end
  end

  // stage 27: scaling and clamps
  logic [1:0][15:0]        luma_scaled;
  logic [1:0][15:0]        chroma_scaled;
  logic [47:0]             processed_27;

  always_comb begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      luma_scaled[pixel] = luma_product_26[pixel][25:10];
    end
    for (int channel = 0; channel < 2; channel++) begin
      chroma_scaled[channel] = chroma_product_26[channel][25:10];
    end
  end

  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      if (luma_scaled[pixel][15:12] != 4'h0) begin
        processed_27[12 * pixel +: 12] <= 12'hFFF;
      end else begin
        processed_27[12 * pixel +: 12] <= luma_scaled[pixel][11:0];
      end
    end
    for (int channel = 0; channel < 2; channel++) begin
      if ($signed(chroma_scaled[channel]) < -16'sd2048) begin
        processed_27[24 + 12 * channel +: 12] <= 12'h000;
      end else if ($signed(chroma_scaled[channel]) > 16'sd2047) begin
        processed_27[24 + 12 * channel +: 12] <= 12'hFFF;
      end else begin
        processed_27[24 + 12 * channel +: 12] <= chroma_scaled[channel][11:0] ^ 12'h800;
      end
    end
  end

  // output register, stage 28
  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else begin
      m_axis_tvalid <= valid_stage27;
      m_axis_tuser <= user_stage27;
      m_axis_tlast <= last_stage27;
    end
  end

  always_ff @(posedge clk) begin
    m_axis_tdata <= enable ? processed_27 : data_stage27;
  end

endmodule
