// ----------------------------------------------------------------------------
// itria_tb_pkg.sv : testbench stimulus and spec-side reference
// ----------------------------------------------------------------------------
package itria_tb_pkg;

    import itria_model_pkg::est_beat_t;
    import itria_model_pkg::sym_cfg_t;

    // ========================================================================
    // Registers
    // ========================================================================

    localparam int REG_CTRL      = 0;
    localparam int REG_STATUS    = 1;
    localparam int REG_NPRB      = 2;
    localparam int REG_START_PRB = 3;
    localparam int REG_CINIT0    = 4;
    localparam int REG_CINIT1    = 5;
    localparam int REG_SERVED    = 6;
    localparam int REG_THRESH    = 7;
    localparam int REG_COUNT     = 8;

    localparam logic [31:0] REG_MASK [REG_COUNT] = '{
        32'h0000_0001, 32'h0000_0001, 32'h0000_01FF, 32'h0000_01FF,
        32'h7FFF_FFFF, 32'h7FFF_FFFF, 32'h0000_000F, 32'h0000_FFFF
    };

    localparam logic [31:0] REG_RESET [REG_COUNT] = '{
        32'd0, 32'd0, 32'd273, 32'd0, 32'd0, 32'd0, 32'h1, 32'h200
    };

    localparam logic [11:0] COEF_BASE = 12'h400;
    localparam logic [31:0] COEF_MASK = 32'h000F_FFFF;

    typedef logic [31:0] coef_table_t [256];

    // ========================================================================
    // Random numbers
    // ========================================================================

    // splitmix64, so that every simulator draws the same stimulus
    class tb_rng;
        longint unsigned state;

        function new(longint unsigned seed);
            state = seed;
        endfunction

        function longint unsigned next();
            longint unsigned z;

            state = state + 64'h9E37_79B9_7F4A_7C15;
            z = state;
            z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
            z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
            return z ^ (z >> 31);
        endfunction

        function int unsigned word();
            longint unsigned z;

            z = next();
            return z[63:32];
        endfunction

        // inclusive range
        function int range(int low, int high);
            longint unsigned span;

            span = longint'(high) - longint'(low) + 1;
            return low + int'(next() % span);
        endfunction

        function bit chance(int percent);
            return range(0, 99) < percent;
        endfunction

        function real uniform();
            return real'(word()) / 4294967296.0;
        endfunction

        function real normal();
            real sum;

            sum = -6.0;
            for (int k = 0; k < 12; k++)
                sum += uniform();
            return sum;
        endfunction
    endclass

    // ========================================================================
    // Scrambling
    // ========================================================================

    // c(first) .. c(first + count - 1) of one initialisation
    function automatic void gold_sequence(input  logic [30:0] cinit,
                                          input  int          first,
                                          input  int          count,
                                          output bit          c[]);
        bit x1[];
        bit x2[];
        int length;

        length = 1600 + first + count;
        x1 = new[length + 31];
        x2 = new[length + 31];
        x1[0] = 1'b1;
        for (int n = 0; n < 31; n++)
            x2[n] = cinit[n];
        for (int n = 0; n < length; n++) begin
            x1[n + 31] = x1[n + 3] ^ x1[n];
            x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n];
        end
        c = new[count];
        for (int k = 0; k < count; k++)
            c[k] = x1[1600 + first + k] ^ x2[1600 + first + k];
    endfunction

    // signs a and b of every pilot index, per CDM group
    function automatic void pilot_signs(input  sym_cfg_t cfg,
                                        output int       sign_a[],
                                        output int       sign_b[]);
        bit seq [2][];
        int pilots;

        pilots = 6 * int'(cfg.nprb);
        gold_sequence(cfg.cinit0, 12 * int'(cfg.start_prb), 2 * pilots, seq[0]);
        gold_sequence(cfg.cinit1, 12 * int'(cfg.start_prb), 2 * pilots, seq[1]);
        sign_a = new[2 * pilots];
        sign_b = new[2 * pilots];
        for (int i = 0; i < pilots; i++) begin
            for (int g = 0; g < 2; g++) begin
                sign_a[2 * i + g] = seq[g][2 * i] ? -1 : 1;
                sign_b[2 * i + g] = seq[g][2 * i + 1] ? -1 : 1;
            end
        end
    endfunction

    // ========================================================================
    // Group arithmetic
    // ========================================================================

    function automatic int group_total(int nprb);
        return (nprb + 3) / 4;
    endfunction

    function automatic int group_tones(int nprb, int grp);
        int prbs;

        prbs = nprb - 4 * grp;
        if (prbs > 4)
            prbs = 4;
        return 6 * prbs;
    endfunction

    function automatic int coef_word(int set, int pos, int par, int tap);
        return (set - 1) * 72 + pos * 12 + par * 6 + tap;
    endfunction

    // solver cycles of one CDM group whose active set is not empty
    function automatic int cdm_solve_cycles(int prbs);
        case (prbs)
            1:       return 36;
            2:       return 72;
            3:       return 96;
            default: return 126;
        endcase
    endfunction

    function automatic int signed_field(logic [31:0] word, int q);
        logic signed [9:0] field;

        field = q ? word[19:10] : word[9:0];
        return int'(field);
    endfunction

    function automatic logic [15:0] round_part(longint acc);
        longint h;

        h = (acc + 128) >>> 8;
        if (h > 32767)
            h = 32767;
        else if (h < -32768)
            h = -32768;
        return h[15:0];
    endfunction

    // ========================================================================
    // Pilot symbol with its planted truth
    // ========================================================================

    class pilot_symbol;
        string       name;
        sym_cfg_t    cfg;
        logic [95:0] beats[$];
        int          groups;

        // descrambled pilots, index ((i * 4 + a) * 2 + g)
        int          z_re[];
        int          z_im[];

        // planted channel, index ((grp * 4 + a) * 4 + p)
        bit          truth;
        bit          truth_detect;
        logic [3:0]  present[];
        real         h_re[];
        real         h_im[];
        real         slope_re[];
        real         slope_im[];

        // spurious pil_first inside the symbol
        int          stray_first[$];

        // as many served as interferer beats in every group
        bit          balanced;

        function new(string name, sym_cfg_t cfg);
            int pilots;

            this.name = name;
            this.cfg = cfg;
            groups = group_total(int'(cfg.nprb));
            pilots = 6 * int'(cfg.nprb);
            z_re = new[pilots * 8];
            z_im = new[pilots * 8];
            present = new[groups];
            h_re = new[groups * 16];
            h_im = new[groups * 16];
            slope_re = new[groups * 16];
            slope_im = new[groups * 16];
            foreach (present[grp])
                present[grp] = 4'b0000;
            truth = 1'b0;
            truth_detect = 1'b0;
            balanced = 1'b0;
        endfunction

        // channel of port p in group grp, random phase per antenna
        function void plant(tb_rng rng, int grp, int p, real magnitude, real slope);
            for (int a = 0; a < 4; a++) begin
                real phase;
                real turn;
                int  index;

                index = (grp * 4 + a) * 4 + p;
                phase = 6.283185307179586 * rng.uniform();
                h_re[index] = magnitude * $cos(phase);
                h_im[index] = magnitude * $sin(phase);
                turn = 6.283185307179586 * rng.uniform();
                slope_re[index] = slope * rng.uniform() * $cos(turn);
                slope_im[index] = slope * rng.uniform() * $sin(turn);
            end
            present[grp][p] = 1'b1;
        endfunction

        // planted value at tone t, the LSB scale of an estimate
        function void true_value(int grp, int t, int a, int p, output real re, output real im);
            int index;
            int offset;

            index = (grp * 4 + a) * 4 + p;
            offset = 2 * t + p / 2;
            if (present[grp][p]) begin
                re = h_re[index] + slope_re[index] * offset;
                im = h_im[index] + slope_im[index] * offset;
            end else begin
                re = 0.0;
                im = 0.0;
            end
        endfunction

        // received samples from the planted channel
        function void synthesize(tb_rng rng, real noise_std);
            int sign_a[];
            int sign_b[];

            pilot_signs(cfg, sign_a, sign_b);
            beats.delete();
            for (int k = 0; k < 12 * int'(cfg.nprb); k++) begin
                logic [95:0] beat;
                int g;
                int i;
                int grp;
                int t;

                g = k % 2;
                i = k / 2;
                grp = i / 24;
                t = i % 24;
                for (int a = 0; a < 4; a++) begin
                    real h_sum_re;
                    real h_sum_im;
                    real y_re;
                    real y_im;

                    h_sum_re = 0.0;
                    h_sum_im = 0.0;
                    for (int q = 0; q < 2; q++) begin
                        real re;
                        real im;
                        real cover_sign;

                        true_value(grp, t, a, 2 * g + q, re, im);
                        cover_sign = (q == 1 && i % 2 == 1) ? -1.0 : 1.0;
                        h_sum_re += cover_sign * re;
                        h_sum_im += cover_sign * im;
                    end

                    // y = H * (a + jb) / sqrt(2)
                    y_re = (h_sum_re * sign_a[k] - h_sum_im * sign_b[k]) / 1.4142135623730951;
                    y_im = (h_sum_re * sign_b[k] + h_sum_im * sign_a[k]) / 1.4142135623730951;
                    if (noise_std > 0.0) begin
                        y_re += noise_std * rng.normal();
                        y_im += noise_std * rng.normal();
                    end
                    beat[24 * a +: 12] = quantize(y_re);
                    beat[24 * a + 12 +: 12] = quantize(y_im);
                end
                beats.push_back(beat);
            end
            descramble_beats();
        endfunction

        static function logic [11:0] quantize(real x);
            real v;
            int  level;

            v = $floor(x + 0.5);
            if (v > 2047.0)
                v = 2047.0;
            if (v < -2048.0)
                v = -2048.0;
            level = $rtoi(v);
            return level[11:0];
        endfunction

        // crafted pilots: set z, then derive the samples
        function void set_z(int i, int a, int g, int re, int im);
            z_re[(i * 4 + a) * 2 + g] = re;
            z_im[(i * 4 + a) * 2 + g] = im;
        endfunction

        function int get_z_re(int i, int a, int g);
            return z_re[(i * 4 + a) * 2 + g];
        endfunction

        function int get_z_im(int i, int a, int g);
            return z_im[(i * 4 + a) * 2 + g];
        endfunction

        // returns 0 when a pilot cannot be sent as 12-bit samples
        function bit craft();
            int sign_a[];
            int sign_b[];
            bit feasible;

            feasible = 1'b1;
            pilot_signs(cfg, sign_a, sign_b);
            beats.delete();
            for (int k = 0; k < 12 * int'(cfg.nprb); k++) begin
                logic [95:0] beat;

                for (int a = 0; a < 4; a++) begin
                    int zi;
                    int zq;
                    int twice_i;
                    int twice_q;
                    int yi;
                    int yq;

                    // inverse of the descrambling matrix [a b; -b a]
                    zi = get_z_re(k / 2, a, k % 2);
                    zq = get_z_im(k / 2, a, k % 2);
                    twice_i = sign_a[k] * zi - sign_b[k] * zq;
                    twice_q = sign_b[k] * zi + sign_a[k] * zq;
                    if (twice_i % 2 != 0 || twice_q % 2 != 0)
                        feasible = 1'b0;
                    yi = twice_i / 2;
                    yq = twice_q / 2;
                    if (yi < -2048 || yi > 2047 || yq < -2048 || yq > 2047)
                        feasible = 1'b0;
                    beat[24 * a +: 12] = yi[11:0];
                    beat[24 * a + 12 +: 12] = yq[11:0];
                end
                beats.push_back(beat);
            end
            return feasible;
        endfunction

        function void descramble_beats();
            int sign_a[];
            int sign_b[];

            pilot_signs(cfg, sign_a, sign_b);
            for (int k = 0; k < beats.size(); k++) begin
                for (int a = 0; a < 4; a++) begin
                    int yi;
                    int yq;
                    logic signed [11:0] field;

                    field = beats[k][24 * a +: 12];
                    yi = int'(field);
                    field = beats[k][24 * a + 12 +: 12];
                    yq = int'(field);
                    set_z(k / 2, a, k % 2, sign_a[k] * yi + sign_b[k] * yq, sign_a[k] * yq - sign_b[k] * yi);
                end
            end
        endfunction
    endclass

    // ========================================================================
    // Spec-side reference of one symbol
    // ========================================================================

    // Stream 0 is the served stream and stream 1 the interferer stream.
    class expectation;
        est_beat_t       beats [2][$];
        int              tone  [2][$];
        logic [3:0]      detected[];
        longint unsigned power[];
        longint unsigned level[];

        // rounding and saturation seen
        int              ties_up;
        int              ties_down;
        int              sat_high;
        int              sat_low;
        int              edge_high;
        int              edge_low;

        // solver cycles of one group, and of the whole symbol
        function int group_solve_cycles(sym_cfg_t cfg, int grp);
            logic [3:0] active;
            int         cycles;

            active = cfg.served | detected[grp];
            cycles = 0;
            for (int g = 0; g < 2; g++)
                if (active[2 * g +: 2] != 2'b00)
                    cycles += cdm_solve_cycles(group_tones(int'(cfg.nprb), grp) / 6);
            return cycles;
        endfunction

        function int symbol_solve_cycles(sym_cfg_t cfg);
            int cycles;

            cycles = 0;
            for (int grp = 0; grp < detected.size(); grp++)
                cycles += group_solve_cycles(cfg, grp);
            return cycles;
        endfunction

        function logic [15:0] round_count(longint acc);
            longint h;

            h = (acc + 128) >>> 8;
            if ((acc & 255) == 128) begin
                if (acc < 0)
                    ties_down++;
                else
                    ties_up++;
            end
            if (h > 32767)
                sat_high++;
            if (h == 32768)
                edge_high++;
            if (h < -32768)
                sat_low++;
            if (h == -32768)
                edge_low++;
            return round_part(acc);
        endfunction

        function void compute(sym_cfg_t cfg, ref logic [95:0] samples[$], ref coef_table_t table_words);
            pilot_symbol view;
            int groups;

            ties_up = 0;
            ties_down = 0;
            sat_high = 0;
            sat_low = 0;
            edge_high = 0;
            edge_low = 0;
            view = new("reference", cfg);
            view.beats = samples;
            view.descramble_beats();
            groups = group_total(int'(cfg.nprb));
            detected = new[groups];
            power = new[groups * 4];
            level = new[groups];
            for (int s = 0; s < 2; s++) begin
                beats[s].delete();
                tone[s].delete();
            end

            for (int grp = 0; grp < groups; grp++) begin
                int n;
                logic [3:0] active;

                // energy detection
                n = group_tones(int'(cfg.nprb), grp);
                level[grp] = longint'(cfg.thresh) * longint'(cfg.noise) * n;
                for (int g = 0; g < 2; g++) begin
                    for (int q = 0; q < 2; q++)
                        power[grp * 4 + 2 * g + q] = 0;
                    for (int a = 0; a < 4; a++) begin
                        longint even_re;
                        longint even_im;
                        longint odd_re;
                        longint odd_im;

                        even_re = 0;
                        even_im = 0;
                        odd_re = 0;
                        odd_im = 0;
                        for (int t = 0; t < n; t++) begin
                            if (t % 2 == 0) begin
                                even_re += view.get_z_re(24 * grp + t, a, g);
                                even_im += view.get_z_im(24 * grp + t, a, g);
                            end else begin
                                odd_re += view.get_z_re(24 * grp + t, a, g);
                                odd_im += view.get_z_im(24 * grp + t, a, g);
                            end
                        end
                        power[grp * 4 + 2 * g] += (even_re + odd_re) ** 2 + (even_im + odd_im) ** 2;
                        power[grp * 4 + 2 * g + 1] += (even_re - odd_re) ** 2 + (even_im - odd_im) ** 2;
                    end
                end
                for (int p = 0; p < 4; p++)
                    detected[grp][p] = !cfg.served[p] && power[grp * 4 + p] > level[grp];
                active = cfg.served | detected[grp];

                // solve in stream order
                for (int g = 0; g < 2; g++) begin
                    int set;

                    set = 2 * int'(active[2 * g + 1]) + int'(active[2 * g]);
                    if (set == 0)
                        continue;
                    for (int t = 0; t < n; t++) begin
                        int w0;
                        int pos;

                        w0 = t - 2;
                        if (w0 > n - 6)
                            w0 = n - 6;
                        if (w0 < 0)
                            w0 = 0;
                        pos = t - w0;
                        for (int q = 0; q < 2; q++) begin
                            est_beat_t beat;
                            int stream;

                            if (!active[2 * g + q])
                                continue;
                            beat = '0;
                            for (int a = 0; a < 4; a++) begin
                                longint acc_re;
                                longint acc_im;

                                acc_re = 0;
                                acc_im = 0;
                                for (int j = 0; j < 6; j++) begin
                                    int c;

                                    c = signed_field(table_words[coef_word(set, pos, w0 % 2, j)], q);
                                    acc_re += longint'(c) * view.get_z_re(24 * grp + w0 + j, a, g);
                                    acc_im += longint'(c) * view.get_z_im(24 * grp + w0 + j, a, g);
                                end
                                beat.data[32 * a +: 16] = round_count(acc_re);
                                beat.data[32 * a + 16 +: 16] = round_count(acc_im);
                            end
                            beat.group = grp[6:0];
                            beat.port = 2'(2 * g + q);
                            stream = cfg.served[2 * g + q] ? 0 : 1;
                            beats[stream].push_back(beat);
                            tone[stream].push_back(t);
                        end
                    end
                end
            end

            // closing beats
            for (int s = 0; s < 2; s++) begin
                if (beats[s].size() > 0 && int'(beats[s][$].group) == groups - 1) begin
                    beats[s][$].last = 1'b1;
                end else begin
                    est_beat_t closing;

                    closing = '0;
                    closing.last = 1'b1;
                    closing.empty = 1'b1;
                    beats[s].push_back(closing);
                    tone[s].push_back(-1);
                end
            end
        endfunction
    endclass

endpackage
