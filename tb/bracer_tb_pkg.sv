`timescale 1ns/1ps

package bracer_tb_pkg;

  typedef struct packed {
    logic [159:0] data;
    logic [19:0]  fix;
    logic [1:0]   status;
  } decode_t;

  localparam logic [1:0] ST_CLEAN    = 2'd0;
  localparam logic [1:0] ST_FIXED    = 2'd1;
  localparam logic [1:0] ST_ERASURE  = 2'd2;
  localparam logic [1:0] ST_POISONED = 2'd3;

  // arithmetic without tables, so that the heavy functions stay pure and are not inlined
  function automatic bit [7:0] gf_mul(bit [7:0] a, bit [7:0] b);
    bit [7:0] product;
    product = 0;
    for (int k = 7; k >= 0; k--) begin
      product = {product[6:0], 1'b0} ^ (product[7] ? 8'h1D : 8'h00);
      if (b[k])
        product ^= a;
    end
    return product;
  endfunction

  function automatic bit [7:0] gf_pow(bit [7:0] a, int e);
    /*verilator no_inline_task*/
    bit [7:0] result;
    bit [7:0] base;
    result = 1;
    base = a;
    for (int k = 0; k < 8; k++) begin
      if (e[k])
        result = gf_mul(result, base);
      base = gf_mul(base, base);
    end
    return result;
  endfunction

  function automatic bit [7:0] gf_inv(bit [7:0] a);
    return gf_pow(a, 254);
  endfunction

  function automatic bit [7:0] gf_alpha(int k);
    return gf_pow(8'h02, k % 255);
  endfunction

  function automatic bit [31:0] syndromes(logic [159:0] word, int n, int r);
    /*verilator no_inline_task*/
    bit [31:0] s;
    bit [7:0] x;
    s = '0;
    x = 8'h01;
    for (int j = 0; j < r; j++) begin
      for (int i = n - 1; i >= 0; i--)
        s[8*j +: 8] = gf_mul(s[8*j +: 8], x) ^ word[8*i +: 8];
      x = gf_mul(x, 8'h02);
    end
    return s;
  endfunction

  // solve sum_m y_m * alpha^(pos_m * j) = s_j for j < r; 0 when inconsistent
  function automatic bit gf_solve(int u, int pos [4], bit [31:0] s, int r, output bit [7:0] y [4]);
    /*verilator no_inline_task*/
    bit [7:0] a [4][5];
    bit [7:0] f;
    int row;
    int pivot;
    for (int j = 0; j < 4; j++) begin
      y[j] = 0;
      for (int m = 0; m < 5; m++)
        a[j][m] = 0;
    end
    for (int j = 0; j < r; j++) begin
      for (int m = 0; m < u; m++)
        a[j][m] = gf_alpha(pos[m] * j);
      a[j][4] = s[8*j +: 8];
    end

    row = 0;
    for (int col = 0; col < u; col++) begin
      pivot = -1;
      for (int k = row; k < r; k++)
        if (pivot < 0 && a[k][col] != 0)
          pivot = k;
      if (pivot < 0)
        return 0;
      for (int m = 0; m < 5; m++) begin
        f = a[row][m];
        a[row][m] = a[pivot][m];
        a[pivot][m] = f;
      end
      f = gf_inv(a[row][col]);
      for (int m = 0; m < 5; m++)
        a[row][m] = gf_mul(a[row][m], f);
      for (int k = 0; k < r; k++)
        if (k != row && a[k][col] != 0) begin
          f = a[k][col];
          for (int m = 0; m < 5; m++)
            a[k][m] ^= gf_mul(f, a[row][m]);
        end
      row++;
    end

    for (int k = row; k < r; k++)
      if (a[k][4] != 0)
        return 0;
    for (int m = 0; m < u; m++)
      y[m] = a[m][4];
    return 1;
  endfunction

  // bounded-distance errors-and-erasures decoding, searched exhaustively
  function automatic decode_t decode(logic [159:0] word, int n, int r, int nera, int era0, int era1);
    /*verilator no_inline_task*/
    decode_t result;
    bit [31:0] s;
    int pos [4];
    bit [7:0] y [4];
    int emax;
    bit taken;
    int u;
    result.data = word;
    result.fix = '0;
    result.status = ST_POISONED;

    s = syndromes(word, n, r);
    if (s == 0) begin
      result.status = ST_CLEAN;
      return result;
    end
    if (nera > 0 && era0 >= n)
      return result;
    if (nera > 1 && (era1 >= n || era1 == era0))
      return result;
    if (n == 10 && nera > 1)
      return result;

    pos[0] = era0;
    pos[1] = era1;
    emax = (r - nera) / 2;
    for (int e = 0; e <= emax; e++) begin
      u = nera + e;
      if (e == 0) begin
        if (gf_solve(u, pos, s, r, y)) begin
          for (int m = 0; m < u; m++)
            if (y[m] != 0) begin
              result.data[8*pos[m] +: 8] ^= y[m];
              result.fix[pos[m]] = 1;
            end
          result.status = nera > 0 ? ST_ERASURE : ST_FIXED;
          return result;
        end
      end else if (e == 1) begin
        for (int a = 0; a < n; a++) begin
          taken = (nera > 0 && a == era0) || (nera > 1 && a == era1);
          if (!taken) begin
            pos[nera] = a;
            if (gf_solve(u, pos, s, r, y) && y[nera] != 0) begin
              for (int m = 0; m < u; m++)
                if (y[m] != 0) begin
                  result.data[8*pos[m] +: 8] ^= y[m];
                  result.fix[pos[m]] = 1;
                end
              result.status = nera > 0 ? ST_ERASURE : ST_FIXED;
              return result;
            end
          end
        end
      end else begin
        for (int a = 0; a < n; a++)
          for (int b = a + 1; b < n; b++) begin
            taken = (nera > 0 && (a == era0 || b == era0)) || (nera > 1 && (a == era1 || b == era1));
            if (!taken) begin
              pos[nera] = a;
              pos[nera + 1] = b;
              if (gf_solve(u, pos, s, r, y) && y[nera] != 0 && y[nera + 1] != 0) begin
                for (int m = 0; m < u; m++)
                  if (y[m] != 0) begin
                    result.data[8*pos[m] +: 8] ^= y[m];
                    result.fix[pos[m]] = 1;
                  end
                result.status = nera > 0 ? ST_ERASURE : ST_FIXED;
                return result;
              end
            end
          end
      end
    end
    return result;
  endfunction

  // fill the check symbols (8, 9 and for lockstep 18, 19)
  function automatic logic [159:0] encode(logic [159:0] word, bit lockstep);
    /*verilator no_inline_task*/
    int pos [4];
    bit [7:0] y [4];
    bit ok;
    int n;
    int r;
    n = lockstep ? 20 : 10;
    r = lockstep ? 4 : 2;
    pos[0] = 8;
    pos[1] = 9;
    pos[2] = 18;
    pos[3] = 19;
    for (int m = 0; m < r; m++)
      word[8*pos[m] +: 8] = 0;
    if (!lockstep)
      word[159:80] = '0;
    ok = gf_solve(r, pos, syndromes(word, n, r), r, y);
    for (int m = 0; m < r; m++)
      word[8*pos[m] +: 8] = y[m];
    return word;
  endfunction

  // symbol of beat pair p, device d
  function automatic logic [7:0] get_symbol(logic [639:0] burst, int p, int d);
    /*verilator no_inline_task*/
    return {burst[40*(2*p+1) + 4*d +: 4], burst[40*(2*p) + 4*d +: 4]};
  endfunction

  function automatic logic [639:0] put_symbol(logic [639:0] burst, int p, int d, logic [7:0] value);
    /*verilator no_inline_task*/
    burst[40*(2*p+1) + 4*d +: 4] = value[7:4];
    burst[40*(2*p) + 4*d +: 4] = value[3:0];
    return burst;
  endfunction

  function automatic logic [159:0] codeword(logic [639:0] burst0, logic [639:0] burst1, int p, bit lockstep);
    /*verilator no_inline_task*/
    logic [159:0] word;
    word = '0;
    for (int d = 0; d < 10; d++) begin
      word[8*d +: 8] = get_symbol(burst0, p, d);
      if (lockstep)
        word[8*(10+d) +: 8] = get_symbol(burst1, p, d);
    end
    return word;
  endfunction

endpackage
