`timescale 1ns / 1ps

// Bit-exact reference of the FFT, windows and MAC lanes
package jerez_ref;

  typedef int block_t[128];
  typedef bit [191:0] coef_set_t[64];
  typedef bit [31:0] bins_t[64];
  typedef bit known_t[64];

  // Block descriptor fields
  function automatic bit desc_en(bit [39:0] desc, int s);
    return (s == 0) ? desc[0] : desc[1];
  endfunction

  function automatic int desc_offset(bit [39:0] desc, int s);
    return (s == 0) ? int'(desc[8:2]) : int'(desc[15:9]);
  endfunction

  function automatic int desc_first(bit [39:0] desc, int s);
    return (s == 0) ? int'(desc[21:16]) : int'(desc[33:28]);
  endfunction

  function automatic int desc_last(bit [39:0] desc, int s);
    return (s == 0) ? int'(desc[27:22]) : int'(desc[39:34]);
  endfunction

  function automatic bit [39:0] make_desc(bit en0, bit en1, int off0, int off1, int first0, int last0, int first1,
                                          int last1);
    bit [39:0] desc;
    desc = '0;
    desc[0] = en0;
    desc[1] = en1;
    desc[8:2] = 7'(off0);
    desc[15:9] = 7'(off1);
    desc[21:16] = 6'(first0);
    desc[27:22] = 6'(last0);
    desc[33:28] = 6'(first1);
    desc[39:34] = 6'(last1);
    return desc;
  endfunction

  // Fixed point
  function automatic int sext12(bit [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic int halve(int value);
    return (value + 1) >>> 1;
  endfunction

  function automatic bit fits16(int value);
    return value >= -32768 && value <= 32767;
  endfunction

  function automatic int saturate16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int bitrev7(int i);
    int r;
    r = 0;
    for (int b = 0; b < 7; b++) r = r | (((i >> b) & 1) << (6 - b));
    return r;
  endfunction

  function automatic void twiddle(int points, int e, output int wr, output int wi);
    /*verilator no_inline_task*/
    real angle;
    angle = 2.0 * 3.14159265358979323846 * real'(e) / real'(points);
    wr = int'($floor(8192.0 * $cos(angle) + 0.5));
    wi = int'($floor(-8192.0 * $sin(angle) + 0.5));
  endfunction

  function automatic void butterfly(ref block_t re, ref block_t im, input int a, input int b, ref bit overflow);
    /*verilator no_inline_task*/
    int sum_re;
    int sum_im;
    int diff_re;
    int diff_im;
    sum_re = halve(re[a] + re[b]);
    sum_im = halve(im[a] + im[b]);
    diff_re = halve(re[a] - re[b]);
    diff_im = halve(im[a] - im[b]);
    if (!fits16(sum_re) || !fits16(sum_im) || !fits16(diff_re) || !fits16(diff_im)) overflow = 1;
    re[a] = sum_re;
    im[a] = sum_im;
    re[b] = diff_re;
    im[b] = diff_im;
  endfunction

  // Array model of the radix-2^2 FFT, result in output position order
  function automatic void fft128(input bit [23:0] samples[128], output block_t re, output block_t im,
                                 output bit overflow);
    /*verilator no_inline_task*/
    int quarter_exponent[4];
    quarter_exponent = '{0, 2, 1, 3};
    overflow = 0;
    for (int n = 0; n < 128; n++) begin
      re[n] = sext12(samples[n][23:12]) * 8;
      im[n] = sext12(samples[n][11:0]) * 8;
    end

    for (int level = 0; level < 3; level++) begin
      int points;
      points = (level == 0) ? 128 : (level == 1) ? 32 : 8;
      for (int b = 0; b < 128; b += points) begin
        for (int i = 0; i < points / 2; i++) butterfly(re, im, b + i, b + i + points / 2, overflow);

        for (int i = 3 * points / 4; i < points; i++) begin
          int rotated_re;
          rotated_re = im[b + i];
          im[b + i] = -re[b + i];
          re[b + i] = rotated_re;
          if (!fits16(im[b + i])) overflow = 1;
        end

        for (int h0 = 0; h0 < points; h0 += points / 2)
          for (int i = 0; i < points / 4; i++)
            butterfly(re, im, b + h0 + i, b + h0 + i + points / 4, overflow);

        for (int q = 0; q < 4; q++)
          for (int n3 = 0; n3 < points / 4; n3++) begin
            int e;
            int wr;
            int wi;
            int x;
            int xr;
            int xi;
            e = n3 * quarter_exponent[q];
            x = b + q * points / 4 + n3;
            if (e != 0) begin
              twiddle(points, e, wr, wi);
              xr = re[x];
              xi = im[x];
              re[x] = (xr * wr - xi * wi + 4096) >>> 13;
              im[x] = (xr * wi + xi * wr + 4096) >>> 13;
              if (!fits16(re[x]) || !fits16(im[x])) overflow = 1;
            end
          end
      end
    end

    for (int i = 0; i < 128; i += 2) butterfly(re, im, i, i + 1, overflow);
  endfunction

  // Spectrum indexed by frequency bin
  function automatic void spectrum(input bit [23:0] samples[128], output block_t re, output block_t im,
                                   output bit overflow);
    /*verilator no_inline_task*/
    block_t position_re;
    block_t position_im;
    fft128(samples, position_re, position_im, overflow);
    for (int k = 0; k < 128; k++) begin
      re[k] = position_re[bitrev7(k)];
      im[k] = position_im[bitrev7(k)];
    end
  endfunction

  // One output bin (s, v) from the spectrum, descriptor and coefficient word
  function automatic bit [31:0] output_bin(ref block_t spec_re, ref block_t spec_im, input bit [39:0] desc,
                                           input int s, input int v, input bit [191:0] word, input bit image_half);
    /*verilator no_inline_task*/
    int other;
    int image;
    int tap_bin[4];
    int tap_conj[4];
    longint sum_re;
    longint sum_im;
    int out_re;
    int out_im;
    other = 1 - s;
    if (v < desc_first(desc, s) || v > desc_last(desc, s)) return 32'h0;
    image = (64 - v) % 64;
    tap_bin[0] = (v + desc_offset(desc, s)) % 128;
    tap_bin[1] = (image + desc_offset(desc, s)) % 128;
    tap_bin[2] = (v + desc_offset(desc, other)) % 128;
    tap_bin[3] = (image + desc_offset(desc, other)) % 128;
    tap_conj = '{0, 1, 0, 1};
    sum_re = 0;
    sum_im = 0;
    for (int t = 0; t < 4; t++) begin
      bit [23:0] tap;
      longint a;
      longint b;
      longint c;
      longint d;
      if (t < 2 || desc_en(desc, other)) begin
        tap = word[24 * (t + (image_half ? 4 : 0)) +: 24];
        c = longint'(sext12(tap[23:12]));
        d = longint'(sext12(tap[11:0]));
        a = longint'(spec_re[tap_bin[t]]);
        b = longint'(spec_im[tap_bin[t]]);
        if (tap_conj[t] != 0) b = -b;
        sum_re += a * c - b * d;
        sum_im += a * d + b * c;
      end
    end
    out_re = saturate16((sum_re + 1024) >>> 11);
    out_im = saturate16((sum_im + 1024) >>> 11);
    return {out_im[15:0], out_re[15:0]};
  endfunction

  // Output words of one block in emission order; count is 0 for a disabled sub-band
  function automatic void block_outputs(ref block_t spec_re, ref block_t spec_im, input bit [39:0] desc,
                                        ref coef_set_t coef, input int s, output bins_t words, output int count);
    /*verilator no_inline_task*/
    count = 0;
    words = '{default: 32'h0};
    if (!desc_en(desc, s)) return;
    for (int g = 0; g < 32; g++) begin
      int image;
      image = (g == 0) ? 32 : 64 - g;
      words[count] = output_bin(spec_re, spec_im, desc, s, g, coef[32 * s + g], 1'b0);
      count++;
      words[count] = output_bin(spec_re, spec_im, desc, s, image, coef[32 * s + g], 1'b1);
      count++;
    end
  endfunction

  // Does output bin range of sub-band s read coefficient word group g
  function automatic bit word_in_use(bit [39:0] desc, int s, int g);
    int image;
    image = (g == 0) ? 32 : 64 - g;
    if (g >= desc_first(desc, s) && g <= desc_last(desc, s)) return 1'b1;
    return image >= desc_first(desc, s) && image <= desc_last(desc, s);
  endfunction

  // Expected words, and whether an in-range bin reads a word that was never loaded
  function automatic void expected_block(input block_t spec_re, input block_t spec_im, input bit [39:0] desc,
                                         input coef_set_t coef, input known_t known, input int s,
                                         output bins_t words, output int count, output bit unknown);
    /*verilator no_inline_task*/
    unknown = 1'b0;
    if (desc_en(desc, s))
      for (int g = 0; g < 32; g++)
        if (!known[32 * s + g] && word_in_use(desc, s, g)) unknown = 1'b1;
    block_outputs(spec_re, spec_im, desc, coef, s, words, count);
  endfunction

  // Output bin index v of emission slot j
  function automatic int slot_bin(int j);
    int g;
    g = j / 2;
    if (j % 2 == 0) return g;
    return (g == 0) ? 32 : 64 - g;
  endfunction

endpackage
