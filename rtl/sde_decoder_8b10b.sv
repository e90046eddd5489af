module sde_decoder_8b10b (
  input  logic [9:0] code,
  input  logic       disparity_in,
  output logic [8:0] symbol,
  output logic       error,
  output logic       disparity_out
);

  // sub-blocks written in time order, a and f leftmost
  logic [5:0] six;
  logic [3:0] four;
  logic [3:0] k28_four;

  assign six = {code[0], code[1], code[2], code[3], code[4], code[5]};
  assign four = {code[6], code[7], code[8], code[9]};
  assign k28_four = (six == 6'b110000) ? ~four : four;

  // 5b/6b table: {k28, EDCBA, valid at negative, valid at positive}
  logic [7:0] six_entry;

  always_comb begin
    case (six)
      6'b100111: six_entry = {1'b0, 5'd0, 2'b10};
      6'b011000: six_entry = {1'b0, 5'd0, 2'b01};
      6'b011101: six_entry = {1'b0, 5'd1, 2'b10};
      6'b100010: six_entry = {1'b0, 5'd1, 2'b01};
      6'b101101: six_entry = {1'b0, 5'd2, 2'b10};
      6'b010010: six_entry = {1'b0, 5'd2, 2'b01};
      6'b110001: six_entry = {1'b0, 5'd3, 2'b11};
      6'b110101: six_entry = {1'b0, 5'd4, 2'b10};
      6'b001010: six_entry = {1'b0, 5'd4, 2'b01};
      6'b101001: six_entry = {1'b0, 5'd5, 2'b11};
      6'b011001: six_entry = {1'b0, 5'd6, 2'b11};
      6'b111000: six_entry = {1'b0, 5'd7, 2'b10};
      6'b000111: six_entry = {1'b0, 5'd7, 2'b01};
      6'b111001: six_entry = {1'b0, 5'd8, 2'b10};
      6'b000110: six_entry = {1'b0, 5'd8, 2'b01};
      6'b100101: six_entry = {1'b0, 5'd9, 2'b11};
      6'b010101: six_entry = {1'b0, 5'd10, 2'b11};
      6'b110100: six_entry = {1'b0, 5'd11, 2'b11};
      6'b001101: six_entry = {1'b0, 5'd12, 2'b11};
      6'b101100: six_entry = {1'b0, 5'd13, 2'b11};
      6'b011100: six_entry = {1'b0, 5'd14, 2'b11};
      6'b010111: six_entry = {1'b0, 5'd15, 2'b10};
      6'b101000: six_entry = {1'b0, 5'd15, 2'b01};
      6'b011011: six_entry = {1'b0, 5'd16, 2'b10};
      6'b100100: six_entry = {1'b0, 5'd16, 2'b01};
      6'b100011: six_entry = {1'b0, 5'd17, 2'b11};
      6'b010011: six_entry = {1'b0, 5'd18, 2'b11};
      6'b110010: six_entry = {1'b0, 5'd19, 2'b11};
      6'b001011: six_entry = {1'b0, 5'd20, 2'b11};
      6'b101010: six_entry = {1'b0, 5'd21, 2'b11};
      6'b011010: six_entry = {1'b0, 5'd22, 2'b11};
      6'b111010: six_entry = {1'b0, 5'd23, 2'b10};
      6'b000101: six_entry = {1'b0, 5'd23, 2'b01};
      6'b110011: six_entry = {1'b0, 5'd24, 2'b10};
      6'b001100: six_entry = {1'b0, 5'd24, 2'b01};
      6'b100110: six_entry = {1'b0, 5'd25, 2'b11};
      6'b010110: six_entry = {1'b0, 5'd26, 2'b11};
      6'b110110: six_entry = {1'b0, 5'd27, 2'b10};
      6'b001001: six_entry = {1'b0, 5'd27, 2'b01};
      6'b001110: six_entry = {1'b0, 5'd28, 2'b11};
      6'b101110: six_entry = {1'b0, 5'd29, 2'b10};
      6'b010001: six_entry = {1'b0, 5'd29, 2'b01};
      6'b011110: six_entry = {1'b0, 5'd30, 2'b10};
      6'b100001: six_entry = {1'b0, 5'd30, 2'b01};
      6'b101011: six_entry = {1'b0, 5'd31, 2'b10};
      6'b010100: six_entry = {1'b0, 5'd31, 2'b01};
      6'b001111: six_entry = {1'b1, 5'd28, 2'b10};
      6'b110000: six_entry = {1'b1, 5'd28, 2'b01};
      default: six_entry = {1'b0, 5'd0, 2'b00};
    endcase
  end

  // 3b/4b table: {HGF, valid at negative, valid at positive, primary 7, alternate 7}
  logic [6:0] four_entry;

  always_comb begin
    case (four)
      4'b1011: four_entry = {3'd0, 2'b10, 2'b00};
      4'b0100: four_entry = {3'd0, 2'b01, 2'b00};
      4'b1001: four_entry = {3'd1, 2'b11, 2'b00};
      4'b0101: four_entry = {3'd2, 2'b11, 2'b00};
      4'b1100: four_entry = {3'd3, 2'b10, 2'b00};
      4'b0011: four_entry = {3'd3, 2'b01, 2'b00};
      4'b1101: four_entry = {3'd4, 2'b10, 2'b00};
      4'b0010: four_entry = {3'd4, 2'b01, 2'b00};
      4'b1010: four_entry = {3'd5, 2'b11, 2'b00};
      4'b0110: four_entry = {3'd6, 2'b11, 2'b00};
      4'b1110: four_entry = {3'd7, 2'b10, 2'b10};
      4'b0001: four_entry = {3'd7, 2'b01, 2'b10};
      4'b0111: four_entry = {3'd7, 2'b10, 2'b01};
      4'b1000: four_entry = {3'd7, 2'b01, 2'b01};
      default: four_entry = {3'd0, 2'b00, 2'b00};
    endcase
  end

  // K28.y fourth sub-block, taken at negative running disparity
  logic [3:0] k28_entry;

  always_comb begin
    case (k28_four)
      4'b0100: k28_entry = {3'd0, 1'b1};
      4'b1001: k28_entry = {3'd1, 1'b1};
      4'b0101: k28_entry = {3'd2, 1'b1};
      4'b0011: k28_entry = {3'd3, 1'b1};
      4'b0010: k28_entry = {3'd4, 1'b1};
      4'b1010: k28_entry = {3'd5, 1'b1};
      4'b0110: k28_entry = {3'd6, 1'b1};
      4'b1000: k28_entry = {3'd7, 1'b1};
      default: k28_entry = {3'd0, 1'b0};
    endcase
  end

  // running disparity after each sub-block, from the bits received
  logic [2:0] six_ones;
  logic [2:0] four_ones;
  logic       disparity_six;

  assign six_ones = 3'(six[0]) + 3'(six[1]) + 3'(six[2]) + 3'(six[3]) + 3'(six[4]) + 3'(six[5]);
  assign four_ones = 3'(four[0]) + 3'(four[1]) + 3'(four[2]) + 3'(four[3]);

  always_comb begin
    if (six_ones > 3'd3) begin
      disparity_six = 1'b1;
    end else if (six_ones < 3'd3) begin
      disparity_six = 1'b0;
    end else if (six == 6'b000111) begin
      disparity_six = 1'b1;
    end else if (six == 6'b111000) begin
      disparity_six = 1'b0;
    end else begin
      disparity_six = disparity_in;
    end
  end

  always_comb begin
    if (four_ones > 3'd2) begin
      disparity_out = 1'b1;
    end else if (four_ones < 3'd2) begin
      disparity_out = 1'b0;
    end else if (four == 4'b0011) begin
      disparity_out = 1'b1;
    end else if (four == 4'b1100) begin
      disparity_out = 1'b0;
    end else begin
      disparity_out = disparity_six;
    end
  end

  logic       six_k28;
  logic [4:0] six_value;
  logic       six_valid;
  logic [2:0] four_value;
  logic       four_valid;
  logic       four_primary7;
  logic       four_alternate7;

  assign six_k28 = six_entry[7];
  assign six_value = six_entry[6:2];
  assign six_valid = disparity_in ? six_entry[0] : six_entry[1];
  assign four_value = four_entry[6:4];
  assign four_valid = disparity_six ? four_entry[2] : four_entry[3];
  assign four_primary7 = four_entry[1];
  assign four_alternate7 = four_entry[0];

  // D.x.A7 replaces D.x.P7 where P7 would run five equal bits
  logic alternate_needed;
  logic control_x7;
  logic data_valid;
  logic control7_valid;
  logic control28_valid;

  always_comb begin
    if (disparity_six) begin
      alternate_needed = (six_value == 5'd11) || (six_value == 5'd13) || (six_value == 5'd14);
    end else begin
      alternate_needed = (six_value == 5'd17) || (six_value == 5'd18) || (six_value == 5'd20);
    end
  end

  assign control_x7 = (six_value == 5'd23) || (six_value == 5'd27) || (six_value == 5'd29) || (six_value == 5'd30);
  assign data_valid = six_valid && !six_k28 && four_valid && !(four_primary7 && alternate_needed) && !(four_alternate7 && !alternate_needed);
  assign control7_valid = six_valid && !six_k28 && four_valid && four_alternate7 && control_x7;
  assign control28_valid = six_valid && six_k28 && k28_entry[0];

  always_comb begin
    if (control28_valid) begin
      symbol = {1'b1, k28_entry[3:1], six_value};
    end else if (control7_valid) begin
      symbol = {1'b1, 3'd7, six_value};
    end else if (data_valid) begin
      symbol = {1'b0, four_value, six_value};
    end else begin
      symbol = 9'h000;
    end
  end

  assign error = !(data_valid || control7_valid || control28_valid);

endmodule
