// =============================================================================
// seam_tb.sv    Quarter seam bound on the reference model
// =============================================================================

module seam_tb;

    import duc_model_pkg::*;

    localparam int FRAME_LINES = 16;
    localparam int SEAM        = FRONT_PIXELS;
    localparam int KERNELS     = 7;
    localparam int SCENES      = 8;

    // =========================================================================
    // Bound under test
    // =========================================================================

    // +bound=no_k2 and +bound=no_lsb drop one term of the bound, so that the
    // check can be seen to fail
    string bound_name;
    int    k2_weight;
    int    lsb_weight;

    // 4096 x |difference| <= k2 x step + 4096
    function automatic bit within_bound(int k2, int difference, int step);
        return longint'(4096) * difference <= longint'(k2_weight) * k2 * step + 4096 * lsb_weight;
    endfunction

    // =========================================================================
    // Kernels and scenes
    // =========================================================================

    // Every kernel but the last has unit gain (k0 + 2 k1 + 2 k2 = 4096). The
    // last is the frame-edges run's kernel, whose gain of 1.25 saturates.
    function automatic duc_config_t kernel(int index);
        duc_config_t cfg;
        int          k0;
        int          k1;
        int          k2;
        case (index)
            0:       begin k0 = 2048; k1 = 1024; k2 = 0;    end
            1:       begin k0 = 2560; k1 = 512;  k2 = 256;  end
            2:       begin k0 = 2048; k1 = 512;  k2 = 512;  end
            3:       begin k0 = 1026; k1 = 512;  k2 = 1023; end
            4:       begin k0 = 1024; k1 = 0;    k2 = 1536; end
            5:       begin k0 = 2;    k1 = 0;    k2 = 2047; end
            default: begin k0 = 3072; k1 = 512;  k2 = 512;  end
        endcase
        cfg             = RESET_CONFIG;
        cfg.frame_lines = 12'(FRAME_LINES);
        cfg.rear_min    = 12'd0;
        cfg.rear_max    = 12'd4095;
        cfg.blur_k0     = 12'(k0);
        cfg.blur_k1     = 12'(k1);
        cfg.blur_k2     = 12'(k2);
        return cfg;
    endfunction

    function automatic string scene_name(int scene);
        case (scene)
            0:       return "rise_968";
            1:       return "fall_952";
            2:       return "full_968";
            3:       return "full_952";
            4:       return "step_960";
            5:       return "rows";
            6:       return "ramp";
            default: return "random";
        endcase
    endfunction

    function automatic string padded(string text, int width);
        while (text.len() < width)
            text = {text, " "};
        return text;
    endfunction

    function automatic int noise(int line, int x);
        int unsigned value;
        value = 32'h9E37_79B9 * (line + 1) ^ 32'h85EB_CA6B * (x + 20);
        value ^= value >> 15;
        value *= 32'hC2B2_AE35;
        value ^= value >> 13;
        return int'(value & 32'h1FFF);
    endfunction

    // Requested level of panel pixel x on a line. Columns 952 and 968 are the
    // coarse boundaries where one quarter repeats a column and its neighbour
    // reads the real one.
    function automatic int scene_level(int scene, int line, int x);
        case (scene)
            0:       return x < 968 ? 800 : 7200;
            1:       return x < 952 ? 7200 : 800;
            2:       return x < 968 ? 0 : LEVEL_MAX;
            3:       return x < 952 ? LEVEL_MAX : 0;
            4:       return x < SEAM ? 0 : LEVEL_MAX;
            5:       return x < 968 ? 300 : 300 + 500 * line;
            6:       return clamp(4 * (x - 900) + 200 * line, 0, LEVEL_MAX);
            default: return noise(line, x);
        endcase
    endfunction

    // =========================================================================
    // Quarters
    // =========================================================================

    // Rear pixel p of quarter q is panel pixel 960 q + p - 8, so coarse column
    // c + 240 of the left quarter is column c of the right one
    function automatic frame_data run_quarter(duc_config_t cfg, int scene, int quarter);
        frame_data frame;
        int        requested;
        frame = new(cfg);
        for (int line = 0; line < FRAME_LINES; line++)
            for (int p = 0; p < REAR_PIXELS; p++) begin
                requested = scene_level(scene, line, SEAM * quarter + p - OVERLAP);
                frame.add_pixel(line, p, requested, rear_achieved(requested, cfg.rear_min, cfg.rear_max));
            end
        return frame;
    endfunction

    // The step is taken after the vertical pass, where the horizontal pass
    // meets it
    function automatic int vertical(frame_data frame, bit achieved_level, int row, int column);
        return blur_pass(frame.cfg, frame.coarse(achieved_level, row, column),
                         frame.coarse(achieved_level, row - 1, column) + frame.coarse(achieved_level, row + 1, column),
                         frame.coarse(achieved_level, row - 2, column) + frame.coarse(achieved_level, row + 2, column));
    endfunction

    // =========================================================================
    // One kernel on one scene
    // =========================================================================

    int passes   = 0;
    int failures = 0;

    task automatic check_case(int kernel_index, int scene);
        duc_config_t cfg;
        frame_data   left;
        frame_data   right;
        string       name;
        string       where;
        string       first_fault;
        int          faults;
        int          worst;
        int          worst_step;
        int          least_margin;
        int          level_worst;
        int          difference;
        int          step;
        int          margin;
        int          requested [2];
        int          achieved [2];

        cfg   = kernel(kernel_index);
        left  = run_quarter(cfg, scene, 0);
        right = run_quarter(cfg, scene, 1);
        name  = $sformatf("%0d_%0d_%0d/%s", cfg.blur_k0, cfg.blur_k1, cfg.blur_k2, scene_name(scene));

        faults       = 0;
        worst        = -1;
        worst_step   = 0;
        least_margin = 1 << 30;
        level_worst  = 0;

        // Blurred columns 241 and 242 of the left quarter are 1 and 2 of the
        // right. The right quarter's column 1 repeats its coarse column 0 in
        // place of -1, and the left quarter's column 242 repeats 243 in place
        // of 244.
        for (int row = 0; row < FRAME_LINES / 4; row++)
            for (int achieved_level = 0; achieved_level < 2; achieved_level++)
                for (int column = 241; column <= 242; column++) begin
                    difference = left.blurred(achieved_level, row, column) - right.blurred(achieved_level, row, column - 240);
                    difference = difference < 0 ? -difference : difference;
                    if (column == 241)
                        step = vertical(left, achieved_level, row, 239) - vertical(left, achieved_level, row, 240);
                    else
                        step = vertical(right, achieved_level, row, 4) - vertical(left, achieved_level, row, 243);
                    step   = step < 0 ? -step : step;
                    margin = int'(longint'(k2_weight) * cfg.blur_k2 * step + 4096 * lsb_weight - longint'(4096) * difference);
                    if (difference > worst || (difference == worst && margin < least_margin)) begin
                        worst      = difference;
                        worst_step = step;
                        where      = $sformatf("%s row %0d column %0d", achieved_level ? "achieved" : "requested", row, column);
                    end
                    if (margin < least_margin)
                        least_margin = margin;
                    if (!within_bound(cfg.blur_k2, difference, step)) begin
                        if (faults == 0)
                            first_fault = $sformatf("%s level row %0d column %0d: quarters differ by %0d, bound %0.3f (step %0d)",
                                                    achieved_level ? "achieved" : "requested", row, column, difference,
                                                    (real'(k2_weight) * cfg.blur_k2 * step + 4096.0 * lsb_weight) / 4096.0, step);
                        faults++;
                    end
                end

        // Front pixels 959 and 960 as each quarter would interpolate them
        for (int line = 0; line < FRAME_LINES; line++)
            for (int x = SEAM - 1; x <= SEAM; x++) begin
                left.levels(line, x, requested[0], achieved[0]);
                right.levels(line, x - SEAM, requested[1], achieved[1]);
                difference = requested[0] > requested[1] ? requested[0] - requested[1] : requested[1] - requested[0];
                if (difference > level_worst)
                    level_worst = difference;
                difference = achieved[0] > achieved[1] ? achieved[0] - achieved[1] : achieved[1] - achieved[0];
                if (difference > level_worst)
                    level_worst = difference;
            end

        $display("SEAM k0 %4d k1 %4d k2 %4d %s: worst %5d LSB at %s, step %5d, bound %9.3f; least margin %0.3f LSB; levels at 959/960 differ by up to %0d",
                 cfg.blur_k0, cfg.blur_k1, cfg.blur_k2, padded(scene_name(scene), 8), worst, where, worst_step,
                 (real'(k2_weight) * cfg.blur_k2 * worst_step + 4096.0 * lsb_weight) / 4096.0,
                 least_margin / 4096.0, level_worst);
        if (faults == 0)
            passes++;
        else begin
            failures++;
            $display("FAIL %s: %0d of %0d blurred values over the %s bound; first %s", name, faults,
                     2 * 2 * FRAME_LINES / 4, bound_name, first_fault);
        end
    endtask

    // =========================================================================
    // Run
    // =========================================================================

    initial begin
        if (!$value$plusargs("bound=%s", bound_name))
            bound_name = "full";
        case (bound_name)
            "full":   begin k2_weight = 1; lsb_weight = 1; end
            "no_k2":  begin k2_weight = 0; lsb_weight = 1; end
            "no_lsb": begin k2_weight = 1; lsb_weight = 0; end
            default:  $fatal(1, "unknown bound %s", bound_name);
        endcase
        $display("SEAM bound %s: %0d x k2 x step / 4096 + %0d LSB, model at %0d taps", bound_name, k2_weight,
                 lsb_weight, BLUR_TAPS);

        // At three taps the quarters agree and the bound proves nothing
        if (BLUR_TAPS != 5) begin
            failures++;
            $display("FAIL taps: the model has %0d blur taps, not 5", BLUR_TAPS);
        end else
            for (int kernel_index = 0; kernel_index < KERNELS; kernel_index++)
                for (int scene = 0; scene < SCENES; scene++)
                    check_case(kernel_index, scene);

        $display("seam_check: %0d passed, %0d failed", passes, failures);
        if (failures != 0)
            $fatal(1, "seam check failed");
        $finish;
    end

endmodule
