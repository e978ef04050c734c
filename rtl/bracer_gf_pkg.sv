package bracer_gf_pkg;

  // field x^8 + x^4 + x^3 + x^2 + 1, alpha = 0x02
  localparam logic [7:0] FIELD_TAIL = 8'h1d;

  function automatic logic [7:0] gf_times_alpha(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (FIELD_TAIL & {8{a[7]}});
  endfunction

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      product = product ^ (shifted & {8{b[i]}});
      shifted = gf_times_alpha(shifted);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_square(input logic [7:0] a);
    logic [7:0] result;
    logic [7:0] power;
    result = '0;
    power = 8'h01;
    for (int i = 0; i < 8; i++) begin
      result = result ^ (power & {8{a[i]}});
      power = gf_times_alpha(gf_times_alpha(power));
    end
    return result;
  endfunction

  // alpha^n for n >= 0
  function automatic logic [7:0] alpha_power(input int n);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < n % 255; i++) begin
      value = gf_times_alpha(value);
    end
    return value;
  endfunction

  // multiplicative inverse, inverse of 0 reads as 0
  function automatic logic [255:0][7:0] build_inverse_table();
    logic [255:0][7:0] table_out;
    logic [7:0] power;
    table_out = '0;
    power = 8'h01;
    for (int n = 0; n < 255; n++) begin
      table_out[power] = alpha_power(255 - n);
      power = gf_times_alpha(power);
    end
    return table_out;
  endfunction

  // alpha^p and alpha^-p for p = 0..63 (sums and doubles of positions)
  function automatic logic [63:0][7:0] build_locator_table(input int sign);
    logic [63:0][7:0] table_out;
    for (int p = 0; p < 64; p++) begin
      table_out[p] = alpha_power(255 + sign * p);
    end
    return table_out;
  endfunction

  // 1 / (1 + alpha^d) for a position difference d = -32..31, indexed by d mod 64
  function automatic logic [63:0][7:0] build_factor_table();
    logic [63:0][7:0] table_out;
    logic [255:0][7:0] inverse;
    inverse = build_inverse_table();
    for (int d = -32; d < 32; d++) begin
      table_out[d & 63] = inverse[8'h01 ^ alpha_power(255 + d)];
    end
    return table_out;
  endfunction

  localparam logic [255:0][7:0] INVERSE = build_inverse_table();
  localparam logic [63:0][7:0] LOCATOR = build_locator_table(1);
  localparam logic [63:0][7:0] LOCATOR_INVERSE = build_locator_table(-1);
  localparam logic [63:0][7:0] FORNEY_FACTOR = build_factor_table();

endpackage
