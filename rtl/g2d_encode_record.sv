// Record words from a block's residuals: base, width and the packed fields,
// or the raw row as it stands
module g2d_encode_record (
  input  logic [127:0] values,
  input  logic [3:0]   width,
  input  logic         raw,
  output logic [159:0] record
);

  logic [119:0] by_width [1:8];
  logic [119:0] fields;

  // residual fields for each width, residual k in byte k of values
  for (genvar w = 1; w <= 8; w++) begin : g_field
    for (genvar k = 1; k < 16; k++) begin : g_slot
      assign by_width[w][(k-1)*w +: w] = values[8*k +: w];
    end
    if (w < 8) begin : g_pad
      assign by_width[w][119:15*w] = '0;
    end
  end

  // width select
  always_comb begin
    case (width)
      4'd1: fields = by_width[1];
      4'd2: fields = by_width[2];
      4'd3: fields = by_width[3];
      4'd4: fields = by_width[4];
      4'd5: fields = by_width[5];
      4'd6: fields = by_width[6];
      4'd7: fields = by_width[7];
      4'd8: fields = by_width[8];
      default: fields = '0;
    endcase
  end

  assign record = raw ? {32'd0, values} : {28'd0, fields, width, values[7:0]};

endmodule
