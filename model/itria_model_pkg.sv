// ----------------------------------------------------------------------------
// itria_model_pkg.sv : bit-exact reference model
// ----------------------------------------------------------------------------

// Int arguments use only their low bits, and table bits 31:20 are ignored.
// verilator lint_off UNUSEDSIGNAL
package itria_model_pkg;

    // ========================================================================
    // Types and constants
    // ========================================================================

    typedef struct packed {
        logic [127:0] data;
        logic [6:0]   group;
        logic [1:0]   port;
        logic         last;
        logic         empty;
    } est_beat_t;

    typedef struct {
        int unsigned nprb;
        int unsigned start_prb;
        logic [30:0] cinit0;
        logic [30:0] cinit1;
        logic [3:0]  served;
        logic [15:0] thresh;
        logic [15:0] noise;
    } sym_cfg_t;

    // [antenna][port], slope per subcarrier
    typedef struct {
        real h0_re [4][4];
        real h0_im [4][4];
        real sl_re [4][4];
        real sl_im [4][4];
    } channel_t;

    // descrambled pilots of one index, [antenna][CDM group]
    typedef struct {
        int re [4][2];
        int im [4][2];
    } pilot_t;

    typedef longint unsigned port_power_t [4];

    localparam int  ANTENNAS     = 4;
    localparam int  GOLD_OFFSET  = 1600;
    localparam int  GROUP_PRBS   = 4;
    localparam int  PRB_PILOTS   = 6;
    localparam int  GROUP_TONES  = GROUP_PRBS * PRB_PILOTS;
    localparam int  TAPS         = 6;
    localparam int  TABLE_WORDS  = 256;
    localparam real SQRT2        = 1.4142135623730951;

    // Every function carries Verilator's no_inline_task pragma. Inlined into a
    // large caller that Verilator then splits, a function can lose its locals
    // between the parts, which reset the generator state of make_pilots.

    // ========================================================================
    // Gold sequence
    // ========================================================================

    // seq[k] = c(first + k)
    function automatic void gold_bits(input  logic [30:0] cinit,
                                      input  int unsigned first,
                                      input  int unsigned count,
                                      ref    bit          seq[]);
        /*verilator no_inline_task*/
        logic [30:0] x1;
        logic [30:0] x2;
        int unsigned skip;

        // bit b of each register holds x(n + b)
        x1 = 31'd1;
        x2 = cinit;
        skip = GOLD_OFFSET + first;
        seq = new[count];
        for (int unsigned n = 0; n < skip + count; n++) begin
            if (n >= skip)
                seq[n - skip] = x1[0] ^ x2[0];
            x1 = {x1[3] ^ x1[0], x1[30:1]};
            x2 = {x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:1]};
        end
    endfunction

    function automatic bit gold_bit(logic [30:0] cinit, int unsigned n);
        /*verilator no_inline_task*/
        bit seq[];

        gold_bits(cinit, n, 1, seq);
        return seq[0];
    endfunction

    // ========================================================================
    // Descrambling
    // ========================================================================

    function automatic void descramble(input  logic [11:0] y_re,
                                       input  logic [11:0] y_im,
                                       input  bit          c0,
                                       input  bit          c1,
                                       output int          z_re,
                                       output int          z_im);
        /*verilator no_inline_task*/
        int a;
        int b;
        int yi;
        int yq;

        a = c0 ? -1 : 1;
        b = c1 ? -1 : 1;
        yi = int'($signed(y_re));
        yq = int'($signed(y_im));
        z_re = a * yi + b * yq;
        z_im = a * yq - b * yi;
    endfunction

    // z[i] for local pilot index i = 0 .. 6 * nprb - 1
    function automatic void descramble_symbol(input sym_cfg_t       cfg,
                                              ref   logic [95:0]    beats[$],
                                              ref   pilot_t         z[]);
        /*verilator no_inline_task*/
        bit seq0[];
        bit seq1[];
        int unsigned beat_count;

        beat_count = 12 * cfg.nprb;
        if (beats.size() != beat_count)
            $error("itria_model_pkg: %0d beats for NPRB %0d", beats.size(), cfg.nprb);

        // m = 6 * START_PRB + i uses c(2m) and c(2m + 1)
        gold_bits(cfg.cinit0, 12 * cfg.start_prb, beat_count, seq0);
        gold_bits(cfg.cinit1, 12 * cfg.start_prb, beat_count, seq1);

        z = new[beat_count / 2];
        for (int k = 0; k < beat_count && k < beats.size(); k++) begin
            int g;
            int i;
            bit c0;
            bit c1;

            g = k % 2;
            i = k / 2;
            c0 = (g == 1) ? seq1[2 * i] : seq0[2 * i];
            c1 = (g == 1) ? seq1[2 * i + 1] : seq0[2 * i + 1];
            for (int a = 0; a < ANTENNAS; a++)
                descramble(beats[k][24 * a +: 12], beats[k][24 * a + 12 +: 12], c0, c1,
                           z[i].re[a][g], z[i].im[a][g]);
        end
    endfunction

    // ========================================================================
    // Precoding groups
    // ========================================================================

    function automatic int unsigned group_count(int unsigned nprb);
        /*verilator no_inline_task*/
        return (nprb + GROUP_PRBS - 1) / GROUP_PRBS;
    endfunction

    // pilots of one CDM group in the group (6, 12, 18 or 24)
    function automatic int unsigned group_pilots(int unsigned nprb, int unsigned grp);
        /*verilator no_inline_task*/
        int unsigned prbs;

        prbs = nprb - GROUP_PRBS * grp;
        if (prbs > GROUP_PRBS)
            prbs = GROUP_PRBS;
        return PRB_PILOTS * prbs;
    endfunction

    // ========================================================================
    // Energy detection
    // ========================================================================

    // power[2g + q] = P(g, q)
    function automatic void group_powers(ref    pilot_t      z[],
                                         input  int unsigned grp,
                                         input  int unsigned n,
                                         output port_power_t power);
        /*verilator no_inline_task*/
        int base;

        base = GROUP_TONES * grp;
        for (int g = 0; g < 2; g++) begin
            power[2 * g] = 0;
            power[2 * g + 1] = 0;
            for (int a = 0; a < ANTENNAS; a++) begin
                longint even_re;
                longint even_im;
                longint odd_re;
                longint odd_im;
                longint d_re;
                longint d_im;

                even_re = 0;
                even_im = 0;
                odd_re = 0;
                odd_im = 0;
                for (int t = 0; t < n; t++) begin
                    if (t % 2 == 0) begin
                        even_re += longint'(z[base + t].re[a][g]);
                        even_im += longint'(z[base + t].im[a][g]);
                    end else begin
                        odd_re += longint'(z[base + t].re[a][g]);
                        odd_im += longint'(z[base + t].im[a][g]);
                    end
                end

                d_re = even_re + odd_re;
                d_im = even_im + odd_im;
                power[2 * g] += d_re * d_re + d_im * d_im;

                d_re = even_re - odd_re;
                d_im = even_im - odd_im;
                power[2 * g + 1] += d_re * d_re + d_im * d_im;
            end
        end
    endfunction

    function automatic longint unsigned threshold(logic [15:0] thresh,
                                                  logic [15:0] noise,
                                                  int unsigned n);
        /*verilator no_inline_task*/
        longint unsigned level;

        level = 64'(thresh);
        level = level * 64'(noise);
        level = level * 64'(n);
        return level;
    endfunction

    // bit p set: unassigned port p above the threshold (a tie is not a detection)
    function automatic logic [3:0] detect(port_power_t     power,
                                          logic [3:0]      served,
                                          longint unsigned level);
        /*verilator no_inline_task*/
        logic [3:0] found;

        for (int p = 0; p < 4; p++)
            found[p] = !served[p] && (power[p] > level);
        return found;
    endfunction

    // 0 none, 1 first port, 2 second port, 3 both
    function automatic int active_set(logic [3:0] active, int g);
        /*verilator no_inline_task*/
        return 2 * int'(active[2 * g + 1]) + int'(active[2 * g]);
    endfunction

    // P of every port in every precoding group of one symbol
    function automatic void symbol_powers(input sym_cfg_t    cfg,
                                          ref   logic [95:0] beats[$],
                                          ref   port_power_t power[]);
        /*verilator no_inline_task*/
        pilot_t z[];

        descramble_symbol(cfg, beats, z);
        power = new[group_count(cfg.nprb)];
        for (int unsigned grp = 0; grp < power.size(); grp++)
            group_powers(z, grp, group_pilots(cfg.nprb, grp), power[grp]);
    endfunction

    // ========================================================================
    // Least-squares solve
    // ========================================================================

    function automatic int unsigned coef_address(int s, int pos, int par, int j);
        /*verilator no_inline_task*/
        return (s - 1) * 72 + pos * 12 + par * 6 + j;
    endfunction

    function automatic int coef_value(logic [31:0] word, int q);
        /*verilator no_inline_task*/
        logic signed [9:0] c;

        c = (q == 1) ? word[19:10] : word[9:0];
        return int'(c);
    endfunction

    // window of tone t in a group of n pilots
    function automatic void window(input  int t,
                                   input  int n,
                                   output int w0,
                                   output int pos,
                                   output int par);
        /*verilator no_inline_task*/
        w0 = t - 2;
        if (w0 > n - TAPS)
            w0 = n - TAPS;
        if (w0 < 0)
            w0 = 0;
        pos = t - w0;
        par = w0 % 2;
    endfunction

    // ========================================================================
    // Rounding and saturation
    // ========================================================================

    function automatic logic [15:0] round_saturate(longint acc);
        /*verilator no_inline_task*/
        longint h;

        h = (acc + 128) >>> 8;
        if (h > 32767)
            h = 32767;
        if (h < -32768)
            h = -32768;
        return h[15:0];
    endfunction

    // estimate of port q of CDM group g at tone t, all antennas, beat layout
    function automatic logic [127:0] estimate(ref   pilot_t      z[],
                                              ref   logic [31:0] coef[TABLE_WORDS],
                                              input int          grp,
                                              input int          n,
                                              input int          g,
                                              input int          s,
                                              input int          t,
                                              input int          q);
        /*verilator no_inline_task*/
        logic [127:0] data;
        int w0;
        int pos;
        int par;
        int base;

        window(t, n, w0, pos, par);
        base = GROUP_TONES * grp + w0;
        data = '0;
        for (int a = 0; a < ANTENNAS; a++) begin
            longint acc_re;
            longint acc_im;

            acc_re = 0;
            acc_im = 0;
            for (int j = 0; j < TAPS; j++) begin
                int c;

                c = coef_value(coef[coef_address(s, pos, par, j)], q);
                acc_re += c * z[base + j].re[a][g];
                acc_im += c * z[base + j].im[a][g];
            end
            data[32 * a +: 16] = round_saturate(acc_re);
            data[32 * a + 16 +: 16] = round_saturate(acc_im);
        end
        return data;
    endfunction

    // ========================================================================
    // Estimate streams
    // ========================================================================

    // a closing beat carries zero data, group and port
    function automatic void close_stream(ref est_beat_t beats[$], input int unsigned last_group);
        /*verilator no_inline_task*/
        est_beat_t closing;

        if (beats.size() > 0 && 32'(beats[$].group) == last_group) begin
            beats[$].last = 1'b1;
        end else begin
            closing = '0;
            closing.last = 1'b1;
            closing.empty = 1'b1;
            beats.push_back(closing);
        end
    endfunction

    // one symbol, outputs replaced rather than appended
    function automatic void run_symbol(input sym_cfg_t     cfg,
                                       ref   logic [95:0]  beats[$],
                                       ref   logic [31:0]  coef[TABLE_WORDS],
                                       ref   est_beat_t    srv[$],
                                       ref   est_beat_t    intf[$],
                                       ref   logic [3:0]   detected[]);
        /*verilator no_inline_task*/
        pilot_t z[];
        int unsigned groups;

        srv.delete();
        intf.delete();
        descramble_symbol(cfg, beats, z);
        groups = group_count(cfg.nprb);
        detected = new[groups];

        for (int grp = 0; grp < groups; grp++) begin
            int n;
            port_power_t power;
            logic [3:0] active;

            // detection
            n = group_pilots(cfg.nprb, grp);
            group_powers(z, grp, n, power);
            detected[grp] = detect(power, cfg.served, threshold(cfg.thresh, cfg.noise, n));
            active = cfg.served | detected[grp];

            // solve in stream order
            for (int g = 0; g < 2; g++) begin
                int s;

                s = active_set(active, g);
                if (s == 0)
                    continue;
                for (int t = 0; t < n; t++) begin
                    for (int q = 0; q < 2; q++) begin
                        est_beat_t beat;

                        if (!active[2 * g + q])
                            continue;
                        beat = '0;
                        beat.data = estimate(z, coef, grp, n, g, s, t, q);
                        beat.group = 7'(grp);
                        beat.port = 2'(2 * g + q);
                        if (cfg.served[2 * g + q])
                            srv.push_back(beat);
                        else
                            intf.push_back(beat);
                    end
                end
            end
        end

        close_stream(srv, groups - 1);
        close_stream(intf, groups - 1);
    endfunction

    // ========================================================================
    // Pilot peak
    // ========================================================================

    // any of the eight 12-bit values with bits 11 and 10 apart
    function automatic bit pilot_peak(logic [95:0] beat);
        for (int k = 0; k < 2 * ANTENNAS; k++)
            if (beat[12 * k + 11] != beat[12 * k + 10])
                return 1'b1;
        return 1'b0;
    endfunction

    // ========================================================================
    // Coefficient table
    // ========================================================================

    function automatic int round_nearest(real x);
        /*verilator no_inline_task*/
        if (x >= 0.0)
            return $rtoi(x + 0.5);
        return -$rtoi(0.5 - x);
    endfunction

    // real tap weights on z, zero for an inactive port
    function automatic void lsq_weights(input  int  s,
                                        input  int  pos,
                                        input  int  par,
                                        output real weight[2][TAPS]);
        /*verilator no_inline_task*/
        real basis [TAPS][4];
        real system [4][4 + TAPS];
        int  column_port [4];
        int  column_slope [4];
        int  columns;

        // columns w(q) and w(q) * (j - 2.5) of each active port
        columns = 0;
        for (int q = 0; q < 2; q++) begin
            if (!s[q])
                continue;
            for (int slope = 0; slope < 2; slope++) begin
                for (int j = 0; j < TAPS; j++) begin
                    real cover_sign;

                    cover_sign = (q == 1 && (par + j) % 2 == 1) ? -1.0 : 1.0;
                    basis[j][columns] = (slope == 1) ? cover_sign * (j - 2.5) : cover_sign;
                end
                column_port[columns] = q;
                column_slope[columns] = slope;
                columns++;
            end
        end

        // normal equations with every tap as a right-hand side
        for (int r = 0; r < columns; r++) begin
            for (int c = 0; c < columns; c++) begin
                system[r][c] = 0.0;
                for (int j = 0; j < TAPS; j++)
                    system[r][c] += basis[j][r] * basis[j][c];
            end
            for (int j = 0; j < TAPS; j++)
                system[r][columns + j] = basis[j][r];
        end

        // Gauss-Jordan with partial pivoting
        for (int c = 0; c < columns; c++) begin
            int  pivot;
            real scale;

            pivot = c;
            for (int r = c + 1; r < columns; r++)
                if ((system[r][c] < 0.0 ? -system[r][c] : system[r][c]) >
                    (system[pivot][c] < 0.0 ? -system[pivot][c] : system[pivot][c]))
                    pivot = r;
            for (int k = 0; k < columns + TAPS; k++) begin
                real swap;

                swap = system[c][k];
                system[c][k] = system[pivot][k];
                system[pivot][k] = swap;
            end
            scale = system[c][c];
            for (int k = 0; k < columns + TAPS; k++)
                system[c][k] = system[c][k] / scale;
            for (int r = 0; r < columns; r++) begin
                real factor;

                if (r == c)
                    continue;
                factor = system[r][c];
                for (int k = 0; k < columns + TAPS; k++)
                    system[r][k] = system[r][k] - factor * system[c][k];
            end
        end

        // alpha(q) + beta(q) * (pos - 2.5), then from z / sqrt(2) to z
        for (int q = 0; q < 2; q++)
            for (int j = 0; j < TAPS; j++)
                weight[q][j] = 0.0;
        for (int r = 0; r < columns; r++)
            for (int j = 0; j < TAPS; j++)
                weight[column_port[r]][j] += ((column_slope[r] == 1) ? pos - 2.5 : 1.0) *
                                             system[r][columns + j] / SQRT2;
    endfunction

    // signed 10-bit coefficient of a real weight on z
    function automatic int lsq_coef(real weight);
        /*verilator no_inline_task*/
        int c;

        c = round_nearest(weight * 256.0);
        if (c > 511)
            c = 511;
        if (c < -512)
            c = -512;
        return c;
    endfunction

    function automatic void lsq_table(ref logic [31:0] coef[TABLE_WORDS]);
        /*verilator no_inline_task*/
        for (int word = 0; word < TABLE_WORDS; word++)
            coef[word] = '0;
        for (int s = 1; s <= 3; s++) begin
            for (int pos = 0; pos < TAPS; pos++) begin
                for (int par = 0; par < 2; par++) begin
                    real weight [2][TAPS];

                    lsq_weights(s, pos, par, weight);
                    for (int j = 0; j < TAPS; j++) begin
                        logic [9:0] c0;
                        logic [9:0] c1;

                        c0 = 10'(lsq_coef(weight[0][j]));
                        c1 = 10'(lsq_coef(weight[1][j]));
                        coef[coef_address(s, pos, par, j)] = {12'd0, c1, c0};
                    end
                end
            end
        end
    endfunction

    // ========================================================================
    // Stimulus from a planted channel
    // ========================================================================

    // 64-bit LCG, upper half out
    function automatic int unsigned random_word(inout longint unsigned state);
        /*verilator no_inline_task*/
        state = state * 64'd6364136223846793005 + 64'd1442695040888963407;
        return state[63:32];
    endfunction

    function automatic real random_uniform(inout longint unsigned state);
        /*verilator no_inline_task*/
        return real'(random_word(state)) / 4294967296.0;
    endfunction

    // Sum of twelve uniforms, so that every simulator draws the same samples
    // without relying on its own libm.
    function automatic real random_normal(inout longint unsigned state);
        /*verilator no_inline_task*/
        real sum;

        sum = -6.0;
        for (int k = 0; k < 12; k++)
            sum += random_uniform(state);
        return sum;
    endfunction

    function automatic longint unsigned random_seed(int unsigned seed);
        /*verilator no_inline_task*/
        longint unsigned state;

        state = {seed, ~seed};
        void'(random_word(state));
        return state;
    endfunction

    // nearest integer, half up, limited to 12 bits
    function automatic logic [11:0] quantize(real x);
        /*verilator no_inline_task*/
        real v;
        int  q;

        v = x + 0.5;
        if (v > 2047.0)
            v = 2047.0;
        if (v < -2048.0)
            v = -2048.0;
        q = $rtoi(v);
        if (real'(q) > v)
            q--;
        return q[11:0];
    endfunction

    // beats is replaced by the 12 * nprb beats of one symbol
    function automatic void make_pilots(input sym_cfg_t    cfg,
                                        input logic [3:0]  present,
                                        input channel_t    ch,
                                        input real         noise_std,
                                        input int unsigned seed,
                                        ref   logic [95:0] beats[$]);
        /*verilator no_inline_task*/
        bit seq0[];
        bit seq1[];
        longint unsigned state;
        int unsigned beat_count;

        beat_count = 12 * cfg.nprb;
        gold_bits(cfg.cinit0, 12 * cfg.start_prb, beat_count, seq0);
        gold_bits(cfg.cinit1, 12 * cfg.start_prb, beat_count, seq1);
        state = random_seed(seed);
        beats.delete();

        for (int k = 0; k < beat_count; k++) begin
            logic [95:0] beat;
            int  g;
            int  i;
            real r_re;
            real r_im;

            // r(m) of the CDM group
            g = k % 2;
            i = k / 2;
            r_re = (((g == 1) ? seq1[2 * i] : seq0[2 * i]) ? -1.0 : 1.0) / SQRT2;
            r_im = (((g == 1) ? seq1[2 * i + 1] : seq0[2 * i + 1]) ? -1.0 : 1.0) / SQRT2;

            for (int a = 0; a < ANTENNAS; a++) begin
                real y_re;
                real y_im;

                y_re = 0.0;
                y_im = 0.0;
                for (int q = 0; q < 2; q++) begin
                    int  p;
                    real cover_sign;
                    real h_re;
                    real h_im;

                    p = 2 * g + q;
                    if (!present[p])
                        continue;
                    cover_sign = (q == 1 && i % 2 == 1) ? -1.0 : 1.0;
                    h_re = cover_sign * (ch.h0_re[a][p] + ch.sl_re[a][p] * k);
                    h_im = cover_sign * (ch.h0_im[a][p] + ch.sl_im[a][p] * k);
                    y_re += h_re * r_re - h_im * r_im;
                    y_im += h_re * r_im + h_im * r_re;
                end
                if (noise_std > 0.0) begin
                    y_re += noise_std * random_normal(state);
                    y_im += noise_std * random_normal(state);
                end
                beat[24 * a +: 12] = quantize(y_re);
                beat[24 * a + 12 +: 12] = quantize(y_im);
            end
            beats.push_back(beat);
        end
    endfunction

    // planted channel of port p at tone t of group grp, subcarrier 2i + g
    function automatic void true_channel(input  channel_t ch,
                                         input  int       a,
                                         input  int       p,
                                         input  int       grp,
                                         input  int       t,
                                         output real      re,
                                         output real      im);
        /*verilator no_inline_task*/
        int k;

        k = 2 * (GROUP_TONES * grp + t) + p / 2;
        re = ch.h0_re[a][p] + ch.sl_re[a][p] * k;
        im = ch.h0_im[a][p] + ch.sl_im[a][p] * k;
    endfunction

endpackage
// verilator lint_on UNUSEDSIGNAL
