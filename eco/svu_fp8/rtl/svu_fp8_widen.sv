module svu_fp8_widen
  import svu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // beat leaving the slot in EX1
  input  logic         mac_valid,
  input  logic         chain_valid,
  input  logic [255:0] beat_a,
  input  logic [255:0] beat_b,
  input  logic [255:0] beat_c,
  input  logic [2:0]   beat_func,
  input  beat_tag_t    beat_tag,
  input  conversion_t  beat_cvt,

  // beat for the mac_op_ and chain_ port registers
  output logic         cv_mac_valid,
  output logic         cv_chain_valid,
  output logic [255:0] cv_a,
  output logic [255:0] cv_b,
  output logic [255:0] cv_c,
  output logic [2:0]   cv_func,
  output beat_tag_t    cv_tag,

  output logic [3:0]   busy_ctx,
  output logic         count_cvt_beat
);

  // element classes
  localparam logic [1:0] KIND_FINITE = 2'd0;
  localparam logic [1:0] KIND_ZERO = 2'd1;
  localparam logic [1:0] KIND_INFINITY = 2'd2;
  localparam logic [1:0] KIND_NAN = 2'd3;

  // Scale, saturation and flush rules for one element of exponent E (-16 to 15) and fraction f,
  // with the biased exponent B = E + k + 127 (-17 to 269, bit 9 is its sign). The rules are not
  // yet approved, so they are kept in this one function to let a change to them stay inside it.
  function automatic logic [15:0] widen_rule(
    input logic       sign,
    input logic [1:0] kind,
    input logic [5:0] exponent,
    input logic [6:0] fraction,
    input logic [7:0] scale
  );
    logic [9:0]  biased;
    logic [15:0] result;
    biased = {{4{exponent[5]}}, exponent} + {{2{scale[7]}}, scale} + 10'd127;
    case (kind)
      KIND_ZERO: result = {sign, 15'h0000};
      KIND_INFINITY: result = {sign, 15'h7F80};
      KIND_NAN: result = {sign, 15'h7FC0};
      default: begin
        if (biased[9] || (biased == 10'd0)) begin
          result = {sign, 15'h0000};
        end
        else if (biased > 10'd254) begin
          result = {sign, 15'h7F7F};
        end
        else begin
          result = {sign, biased[7:0], fraction};
        end
      end
    endcase
    return result;
  endfunction

  // format decode: sign, class, unscaled exponent and the fraction left-aligned to 7 bits
  function automatic logic [15:0] widen_element(
    input logic [1:0] format,
    input logic [7:0] element,
    input logic [7:0] scale
  );
    logic [1:0] kind;
    logic [5:0] exponent;
    logic [6:0] fraction;
    kind = KIND_FINITE;
    if (format == CVT_E4M3) begin
      exponent = {2'b00, element[6:3]} - 6'd7;
      fraction = {element[2:0], 4'b0000};
      if (element[6:0] == 7'h7F) begin
        kind = KIND_NAN;
      end
      else if (element[6:3] == 4'd0) begin
        if (element[2]) begin
          exponent = 6'(-7);
          fraction = {element[1:0], 5'b00000};
        end
        else if (element[1]) begin
          exponent = 6'(-8);
          fraction = {element[0], 6'b000000};
        end
        else begin
          exponent = 6'(-9);
          fraction = 7'd0;
          kind = element[0] ? KIND_FINITE : KIND_ZERO;
        end
      end
    end
    else begin
      exponent = {1'b0, element[6:2]} - 6'd15;
      fraction = {element[1:0], 5'b00000};
      if (element[6:2] == 5'h1F) begin
        kind = (element[1:0] == 2'd0) ? KIND_INFINITY : KIND_NAN;
      end
      else if (element[6:2] == 5'd0) begin
        if (element[1]) begin
          exponent = 6'(-15);
          fraction = {element[0], 6'b000000};
        end
        else begin
          exponent = 6'(-16);
          fraction = 7'd0;
          kind = element[0] ? KIND_FINITE : KIND_ZERO;
        end
      end
    end
    return widen_rule(element[7], kind, exponent, fraction, scale);
  endfunction

  // scale exponents and the half, resolved in EX1
  logic [7:0]   scale_a;
  logic [7:0]   scale_b;
  logic         widened;
  logic         counted;
  logic         swap;
  logic [255:0] steered_a;
  logic [255:0] steered_b;

  always_comb begin
    case (beat_cvt.scale)
      CVT_SCALE_IMM: begin
        scale_a = {{3{beat_cvt.imm[4]}}, beat_cvt.imm};
        scale_b = {{3{beat_cvt.imm[4]}}, beat_cvt.imm};
      end
      CVT_SCALE_VS3: begin
        scale_a = beat_c[7:0];
        scale_b = beat_c[15:8];
      end
      default: begin
        scale_a = 8'd0;
        scale_b = 8'd0;
      end
    endcase
  end

  // CVT_BEATS counts cvt_fmt 3, and cvt_scale 3 on a widened beat
  assign widened = (beat_cvt.fmt == CVT_E4M3) || (beat_cvt.fmt == CVT_E5M2);
  assign counted = (beat_cvt.fmt == 2'd3) || (widened && (beat_cvt.scale == 2'd3));

  // The selected half is moved to the low 128 bits here, in EX1, so that CV's select line does not
  // fan out to 256 multiplexers ahead of the conversion. A beat that is not widened keeps its order.
  assign swap = widened && beat_cvt.half;
  assign steered_a = swap ? {beat_a[127:0], beat_a[255:128]} : beat_a;
  assign steered_b = swap ? {beat_b[127:0], beat_b[255:128]} : beat_b;

  // CV register
  logic         cv_clk;
  logic         cv_valid;
  logic         cv_chain;
  logic [255:0] cv_a_q;
  logic [255:0] cv_b_q;
  logic [255:0] cv_c_q;
  logic [2:0]   cv_func_q;
  beat_tag_t    cv_tag_q;
  logic [1:0]   cv_fmt;
  logic [7:0]   cv_scale_a;
  logic [7:0]   cv_scale_b;
  logic         cv_counted;

  svu_clock_gate u_cv_gate (
    .clk         (clk),
    .enable      (mac_valid || chain_valid),
    .test_enable (test_enable),
    .gated_clk   (cv_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cv_valid <= 1'b0;
    end
    else begin
      cv_valid <= mac_valid || chain_valid;
    end
  end

  always_ff @(posedge cv_clk) begin
    cv_chain <= chain_valid;
    cv_a_q <= steered_a;
    cv_b_q <= steered_b;
    cv_c_q <= beat_c;
    cv_func_q <= beat_func;
    cv_tag_q <= beat_tag;
    cv_fmt <= beat_cvt.fmt;
    cv_scale_a <= scale_a;
    cv_scale_b <= scale_b;
    cv_counted <= counted;
  end

  // conversion of the selected half of a and b, held in their low 128 bits
  logic         cv_widen;
  logic [255:0] widened_a;
  logic [255:0] widened_b;

  assign cv_widen = (cv_fmt == CVT_E4M3) || (cv_fmt == CVT_E5M2);

  for (genvar j = 0; j < 16; j++) begin : element
    assign widened_a[16 * j +: 16] = widen_element(cv_fmt, cv_a_q[8 * j +: 8], cv_scale_a);
    assign widened_b[16 * j +: 16] = widen_element(cv_fmt, cv_b_q[8 * j +: 8], cv_scale_b);
  end

  // chain data is the a operand, so the a converters serve both ports
  assign cv_mac_valid = cv_valid && !cv_chain;
  assign cv_chain_valid = cv_valid && cv_chain;
  assign cv_a = cv_widen ? widened_a : cv_a_q;
  assign cv_b = cv_widen ? widened_b : cv_b_q;
  assign cv_c = cv_c_q;
  assign cv_func = cv_func_q;
  assign cv_tag = cv_tag_q;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      busy_ctx[c] = cv_valid && (cv_tag_q.ctx == 2'(c));
    end
  end

  assign count_cvt_beat = cv_valid && cv_counted;

endmodule
