// Channel and adaptation-engine arithmetic for the block testbench
`timescale 1ns/1fs
package alc_bench_pkg;

  localparam int FRAME_LEN = 256;
  localparam int MAX_BINS = 16;

  function automatic longint saturate(input longint value, input int bits);
    longint top;
    top = (longint'(1) <<< (bits - 1)) - 1;
    if (value > top) return top;
    if (value < -top - 1) return -top - 1;
    return value;
  endfunction

  function automatic int round_real(input real value);
    return $rtoi($floor(value + 0.5));
  endfunction

  function automatic int gain_of(input int step);
    return round_real(32768.0 * $pow(10.0, (step - 224) / 200.0));
  endfunction

  function automatic int field12(input logic [11:0] bits);
    return int'($signed(bits));
  endfunction

  function automatic int field14(input logic [13:0] bits);
    return int'($signed(bits));
  endfunction

  // Gain stage output for one component
  function automatic int gain_stage(input int x, input int gain);
    return (x * gain + 8192) >>> 14;
  endfunction

  // Canceller sum y + d before the output saturation, from the gain stage output y
  function automatic void cancel_sum(input int yi, input int yq, input int cr, input int ci,
                                     output int si, output int sq);
    int power;
    int ti;
    int tq;
    int di;
    int dq;
    power = (yi * yi + yq * yq) >> 14;
    ti = (yi * power) >>> 12;
    tq = (yq * power) >>> 12;
    di = (cr * ti - ci * tq + 16384) >>> 15;
    dq = (cr * tq + ci * ti + 16384) >>> 15;
    si = yi + di;
    sq = yq + dq;
  endfunction

  function automatic void cancel(input int yi, input int yq, input int cr, input int ci,
                                 output int zi, output int zq);
    int si;
    int sq;
    cancel_sum(yi, yq, cr, ci, si, sq);
    zi = int'(saturate(si, 14));
    zq = int'(saturate(sq, 14));
  endfunction

  function automatic logic [27:0] dac_word(input int zi, input int zq);
    logic [13:0] upper;
    logic [13:0] lower;
    upper = zi[13:0];
    lower = zq[13:0];
    return {upper, lower};
  endfunction

  // CRC-16-CCITT, MSB first, over header and data words
  function automatic logic [15:0] packet_crc(input logic [23:0] header, input logic [23:0] data);
    logic [47:0] bits;
    logic [15:0] crc;
    logic feedback;
    bits = {header, data};
    crc = 16'hFFFF;
    for (int i = 47; i >= 0; i--) begin
      feedback = crc[15] ^ bits[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // Level-loop frame power over slots 1 to 255
  function automatic int frame_power(input int fi[FRAME_LEN], input int fq[FRAME_LEN]);
    longint sum;
    sum = 0;
    for (int n = 1; n < FRAME_LEN; n++) sum += longint'(fi[n] * fi[n] + fq[n] * fq[n]);
    sum = sum >> 15;
    if (sum > 65535) sum = 65535;
    return int'(sum);
  endfunction

  // One detector rotation by m steps of -360 / bin_count degrees
  function automatic void twiddle_rotate(input int fi, input int fq, input int m, input int bin_count,
                                         output int ri, output int rq);
    real angle;
    int cosine;
    int sine;
    angle = 2.0 * 3.14159265358979323846 * m / bin_count;
    cosine = round_real(1024.0 * $cos(angle));
    sine = round_real(1024.0 * $sin(angle));
    ri = (fi * cosine + fq * sine) >>> 10;
    rq = (fq * cosine - fi * sine) >>> 10;
  endfunction

  // Subband detector bin_count of one frame, slot 0 entering as zero
  function automatic void detector_bins(input int fi[FRAME_LEN], input int fq[FRAME_LEN],
                                        input int bin_count, output int result[MAX_BINS]);
    int cosine[MAX_BINS];
    int sine[MAX_BINS];
    longint total[MAX_BINS];
    int xi;
    int xq;
    int si;
    int sq;
    int m;
    real angle;
    for (int k = 0; k < MAX_BINS; k++) begin
      total[k] = 0;
      result[k] = 0;
      cosine[k] = 0;
      sine[k] = 0;
    end
    for (int k = 0; k < bin_count; k++) begin
      angle = 2.0 * 3.14159265358979323846 * k / bin_count;
      cosine[k] = round_real(1024.0 * $cos(angle));
      sine[k] = round_real(1024.0 * $sin(angle));
    end
    for (int block = 0; block < FRAME_LEN / bin_count; block++) begin
      for (int k = 0; k < bin_count; k++) begin
        xi = 0;
        xq = 0;
        for (int n = 0; n < bin_count; n++) begin
          si = (block == 0 && n == 0) ? 0 : fi[block * bin_count + n];
          sq = (block == 0 && n == 0) ? 0 : fq[block * bin_count + n];
          m = (n * k) % bin_count;
          xi += (si * cosine[m] + sq * sine[m]) >>> 10;
          xq += (sq * cosine[m] - si * sine[m]) >>> 10;
        end
        total[k] += longint'((xi * xi + xq * xq) >> 16);
        if (total[k] > 64'd16777215) total[k] = 64'd16777215;
      end
    end
    for (int k = 0; k < bin_count; k++) begin
      total[k] = total[k] >> 8;
      result[k] = (total[k] > 65535) ? 65535 : int'(total[k]);
    end
  endfunction

  // One adaptation pass over slots 1 to 255 of a capture
  function automatic bit engine_delta(input int ri[FRAME_LEN], input int rq[FRAME_LEN],
                                      input int fi[FRAME_LEN], input int fq[FRAME_LEN],
                                      input int mu, output int delta_re, output int delta_im);
    logic signed [127:0] syy;
    logic signed [127:0] sfy_re;
    logic signed [127:0] sfy_im;
    logic signed [127:0] sfc_re;
    logic signed [127:0] sfc_im;
    logic signed [127:0] s4;
    logic signed [127:0] s6;
    logic signed [127:0] power;
    logic signed [127:0] half;
    logic signed [127:0] u_re;
    logic signed [127:0] u_im;
    logic signed [127:0] g_re;
    logic signed [127:0] g_im;
    logic signed [127:0] r_re;
    logic signed [127:0] r_im;
    logic signed [127:0] v_re;
    logic signed [127:0] v_im;
    logic signed [127:0] e_re;
    logic signed [127:0] e_im;
    syy = 0;
    sfy_re = 0;
    sfy_im = 0;
    sfc_re = 0;
    sfc_im = 0;
    s4 = 0;
    s6 = 0;
    delta_re = 0;
    delta_im = 0;
    for (int n = 1; n < FRAME_LEN; n++) begin
      power = 128'(ri[n]) * ri[n] + 128'(rq[n]) * rq[n];
      half = power >>> 8;
      u_re = 128'(fi[n]) * ri[n] + 128'(fq[n]) * rq[n];
      u_im = 128'(fq[n]) * ri[n] - 128'(fi[n]) * rq[n];
      syy += power;
      sfy_re += u_re;
      sfy_im += u_im;
      sfc_re += u_re * half;
      sfc_im += u_im * half;
      s4 += power * half;
      s6 += ((power * half) >>> 15) * half;
    end
    if (syy == 0 || s6 == 0) return 1'b0;
    g_re = wide_saturate(divide_nearest(sfy_re * 16384, syy), 16);
    g_im = wide_saturate(divide_nearest(sfy_im * 16384, syy), 16);
    r_re = sfc_re - ((g_re * s4) >>> 14);
    r_im = sfc_im - ((g_im * s4) >>> 14);
    v_re = wide_saturate((g_re * r_re + g_im * r_im) >>> 14, 48);
    v_im = wide_saturate((g_re * r_im - g_im * r_re) >>> 14, 48);
    e_re = wide_saturate((v_re * 16384) / s6, 16);
    e_im = wide_saturate((v_im * 16384) / s6, 16);
    delta_re = int'(wide_saturate(-(e_re >>> mu), 16));
    delta_im = int'(wide_saturate(-(e_im >>> mu), 16));
    return 1'b1;
  endfunction

  // Rounds to nearest, ties away from zero, as the engine does for g
  function automatic logic signed [127:0] divide_nearest(input logic signed [127:0] numerator,
                                                         input logic signed [127:0] denominator);
    logic signed [127:0] magnitude;
    logic signed [127:0] divisor;
    logic signed [127:0] quotient;
    magnitude = (numerator < 0) ? -numerator : numerator;
    divisor = (denominator < 0) ? -denominator : denominator;
    quotient = magnitude / divisor;
    if (2 * (magnitude - quotient * divisor) >= divisor) quotient++;
    return ((numerator < 0) != (denominator < 0)) ? -quotient : quotient;
  endfunction

  function automatic longint wide_saturate(input logic signed [127:0] value, input int bits);
    logic signed [127:0] top;
    top = (128'sd1 <<< (bits - 1)) - 1;
    if (value > top) return longint'(top);
    if (value < -top - 1) return longint'(-top - 1);
    return longint'(value);
  endfunction

endpackage
