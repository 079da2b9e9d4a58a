package ccp_dct_pkg;

  // magnitude of the 32-point basis at angle a * pi / 64, as the standard rounds it
  function automatic int basis_magnitude(input int angle);
    case (angle)
      0:  basis_magnitude = 64;
      1:  basis_magnitude = 90;
      2:  basis_magnitude = 90;
      3:  basis_magnitude = 90;
      4:  basis_magnitude = 89;
      5:  basis_magnitude = 88;
      6:  basis_magnitude = 87;
      7:  basis_magnitude = 85;
      8:  basis_magnitude = 83;
      9:  basis_magnitude = 82;
      10: basis_magnitude = 80;
      11: basis_magnitude = 78;
      12: basis_magnitude = 75;
      13: basis_magnitude = 73;
      14: basis_magnitude = 70;
      15: basis_magnitude = 67;
      16: basis_magnitude = 64;
      17: basis_magnitude = 61;
      18: basis_magnitude = 57;
      19: basis_magnitude = 54;
      20: basis_magnitude = 50;
      21: basis_magnitude = 46;
      22: basis_magnitude = 43;
      23: basis_magnitude = 38;
      24: basis_magnitude = 36;
      25: basis_magnitude = 31;
      26: basis_magnitude = 25;
      27: basis_magnitude = 22;
      28: basis_magnitude = 18;
      29: basis_magnitude = 13;
      30: basis_magnitude = 9;
      31: basis_magnitude = 4;
      default: basis_magnitude = 0;
    endcase
  endfunction

  // entry M_32[k][n] of the forward matrix
  function automatic int dct_coefficient(input int k, input int n);
    int angle;
    bit negative;

    angle = ((2 * n + 1) * k) % 128;
    if (angle > 64) begin
      angle = 128 - angle;
    end
    negative = angle > 32;
    if (negative) begin
      angle = 64 - angle;
    end
    dct_coefficient = negative ? -basis_magnitude(angle) : basis_magnitude(angle);
  endfunction

  // Coefficient of one engine tap for output pair j at size code s. At N = 4 the taps
  // form two groups (taps 0-1 and 4-5) that give rows 0 and 2 (even) or 1 and 3 (odd).
  function automatic int tap_coefficient(input bit odd, input int tap, input int size, input int pair);
    int row;

    if (size == 0) begin
      if (tap >= 8 || tap % 4 >= 2) begin
        return 0;
      end
      row = 8 * (2 * (tap / 4) + int'(odd));
      return dct_coefficient(row, tap % 4);
    end
    if (tap >= (2 << size) || pair >= (2 << size)) begin
      return 0;
    end
    row = (2 * pair + int'(odd)) << (3 - size);
    return dct_coefficient(row, tap);
  endfunction

  // all coefficients of one tap, indexed by {size, pair}
  function automatic logic [511:0] tap_table(input bit odd, input int tap);
    logic [7:0] entry;

    tap_table = '0;
    for (int index = 0; index < 64; index++) begin
      entry = 8'(tap_coefficient(odd, tap, index / 16, index % 16));
      tap_table[index * 8 +: 8] = entry;
    end
  endfunction

endpackage
