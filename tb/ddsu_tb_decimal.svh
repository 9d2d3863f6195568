// declet to three bcd digits, non-canonical declets included
function automatic logic [11:0] declet_digits(logic [9:0] declet);
  logic p, q, r, s, t, u, v, w, x, y;
  {p, q, r, s, t, u, v, w, x, y} = declet;
  if (!v)
    return {1'b0, p, q, r, 1'b0, s, t, u, 1'b0, w, x, y};
  case ({w, x})
    2'b00: return {1'b0, p, q, r, 1'b0, s, t, u, 3'b100, y};
    2'b01: return {1'b0, p, q, r, 3'b100, u, 1'b0, s, t, y};
    2'b10: return {3'b100, r, 1'b0, s, t, u, 1'b0, p, q, y};
    default:
      case ({s, t})
        2'b00: return {3'b100, r, 3'b100, u, 1'b0, p, q, y};
        2'b01: return {3'b100, r, 1'b0, p, q, u, 3'b100, y};
        2'b10: return {1'b0, p, q, r, 3'b100, u, 3'b100, y};
        default: return {3'b100, r, 3'b100, u, 3'b100, y};
      endcase
  endcase
endfunction

function automatic logic is_special(logic [63:0] word);
  return word[62:59] == 4'b1111;
endfunction

// sixteen bcd digits of a finite operand
function automatic logic [63:0] coefficient_digits(logic [63:0] word);
  logic [3:0] leading;
  leading = (word[62:61] == 2'b11) ? {3'b100, word[58]} : {1'b0, word[60:58]};
  return {leading, declet_digits(word[49:40]), declet_digits(word[39:30]),
          declet_digits(word[29:20]), declet_digits(word[19:10]), declet_digits(word[9:0])};
endfunction

function automatic int unbiased_exponent(logic [63:0] word);
  logic [1:0] high;
  high = (word[62:61] == 2'b11) ? word[60:59] : word[62:61];
  return int'({high, word[57:50]}) - 398;
endfunction

// table address for an operand, or -1 where it takes no seed (nan, infinity, zero)
function automatic int seed_address(logic [63:0] word);
  logic [63:0] digits;
  if (is_special(word))
    return -1;
  digits = coefficient_digits(word);
  if (digits == 64'd0)
    return -1;
  while (digits[63:60] == 4'd0)
    digits = digits << 4;
  return 100 * int'(digits[63:60]) + 10 * int'(digits[59:56]) + int'(digits[55:52]) - 100;
endfunction

function automatic string decimal_text(logic [63:0] word);
  string sign;
  sign = word[63] ? "-" : "+";
  if (word[62:58] == 5'b11110)
    return {sign, "inf"};
  if (word[62:58] == 5'b11111)
    return $sformatf("%s%s%h", sign, word[57] ? "snan" : "nan", coefficient_digits({14'd0, word[49:0]}));
  return $sformatf("%s%hE%0d", sign, coefficient_digits(word), unbiased_exponent(word));
endfunction

function automatic string operation_text(logic [63:0] a, logic [63:0] b, logic sqrt, logic [2:0] rm);
  if (sqrt)
    return $sformatf("sqrt %s, rm %0d", decimal_text(a), rm);
  return $sformatf("%s / %s, rm %0d", decimal_text(a), decimal_text(b), rm);
endfunction
