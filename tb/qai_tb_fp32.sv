`timescale 1ns / 1ps

package qai_tb_fp32;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  function automatic logic is_nan(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 23'd0;
  endfunction

  function automatic logic is_infinite(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] == 23'd0;
  endfunction

  // Denormal inputs read as zero of the same sign.
  function automatic real to_real(input logic [31:0] value);
    logic [10:0] exponent;

    // Built from bits because a -0.0 literal in a conditional lost its sign in the simulator.
    if (value[30:23] == 8'd0) begin
      return $bitstoreal({value[31], 63'd0});
    end
    exponent = {3'b000, value[30:23]} + 11'd896;
    return $bitstoreal({value[31], exponent, value[22:0], 29'd0});
  endfunction

  // Round a double to fp32, nearest even, with a denormal result flushed to a zero of its sign.
  function automatic logic [31:0] from_real(input real value);
    logic [63:0] bits;
    logic sign;
    int exponent;
    logic [24:0] mantissa;
    logic guard;
    logic sticky;

    bits = $realtobits(value);
    sign = bits[63];
    if (bits[62:52] == 11'd0) begin
      return {sign, 31'd0};
    end

    exponent = int'(bits[62:52]) - 896;
    mantissa = {2'b01, bits[51:29]};
    guard = bits[28];
    sticky = |bits[27:0];
    if (guard && (sticky || mantissa[0])) begin
      mantissa = mantissa + 25'd1;
    end
    if (mantissa[24]) begin
      mantissa = mantissa >> 1;
      exponent = exponent + 1;
    end

    if (exponent >= 255) begin
      return {sign, 8'hFF, 23'd0};
    end
    if (exponent <= 0) begin
      return {sign, 31'd0};
    end
    return {sign, exponent[7:0], mantissa[22:0]};
  endfunction

  // The difference of two fp32 values is rounded once here, because a double holds more than
  // 2p + 2 bits and the double rounding that follows is then innocuous.
  function automatic logic [31:0] subtract(input logic [31:0] minuend, input logic [31:0] subtrahend);
    logic [31:0] negated;

    negated = subtrahend ^ 32'h8000_0000;
    if (is_nan(minuend) || is_nan(subtrahend)) begin
      return CANONICAL_NAN;
    end
    if (is_infinite(minuend) && is_infinite(negated)) begin
      return (minuend[31] == negated[31]) ? minuend : CANONICAL_NAN;
    end
    if (is_infinite(minuend)) begin
      return minuend;
    end
    if (is_infinite(negated)) begin
      return negated;
    end
    return from_real(to_real(minuend) + to_real(negated));
  endfunction

endpackage
