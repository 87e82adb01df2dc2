// ---------------------------------------------------------------
// dpd_adapter.v  direct-learning predistortion adapter top
// ---------------------------------------------------------------
`default_nettype none

module dpd_adapter #(
    parameter LANES = 4
) (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire         clk_sample,
    input  wire         rst_sample_n,

    input  wire         cap_valid,
    output wire         cap_ready,
    input  wire [63:0]  cap_data,

    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [31:0]  cmd_data,

    output wire         coef_valid,
    input  wire         coef_ready,
    output wire [63:0]  coef_data,

    input  wire         scan_en,
    input  wire         scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [31:0]  scan_out
);

    // chains are stitched by the flow
    assign scan_out = 32'd0;

    // ---------------------------------------------------------------
    // Resets
    // ---------------------------------------------------------------
    wire port_reset_core;
    wire logic_reset_core;
    wire port_reset_sample;
    wire logic_reset_sample;
    wire sample_reset_core;

    dpd_reset u_reset (
        .clk_core           (clk_core),
        .clk_sample         (clk_sample),
        .rst_core_n         (rst_core_n),
        .rst_sample_n       (rst_sample_n),
        .scan_mode          (scan_mode),
        .port_reset_core    (port_reset_core),
        .logic_reset_core   (logic_reset_core),
        .port_reset_sample  (port_reset_sample),
        .logic_reset_sample (logic_reset_sample),
        .sample_reset_core  (sample_reset_core)
    );

    // ---------------------------------------------------------------
    // Capture
    // ---------------------------------------------------------------
    wire         arm;
    wire [10:0]  arm_count;
    wire         capture_done;
    wire         capture_abandoned;
    wire         capture_flushing;
    wire         capture_ce;
    wire [7:0]   capture_addr;
    wire [127:0] capture_ref_wdata;
    wire [127:0] capture_fb_wdata;

    dpd_capture u_capture (
        .clk_sample         (clk_sample),
        .port_reset_sample  (port_reset_sample),
        .logic_reset_sample (logic_reset_sample),
        .cap_valid          (cap_valid),
        .cap_ready          (cap_ready),
        .cap_data           (cap_data),
        .clk_core           (clk_core),
        .port_reset_core    (port_reset_core),
        .logic_reset_core   (logic_reset_core),
        .sample_reset_core  (sample_reset_core),
        .arm                (arm),
        .arm_count          (arm_count),
        /* verilator lint_off PINCONNECTEMPTY */
        .capturing          (),
        /* verilator lint_on PINCONNECTEMPTY */
        .flush_waiting      (capture_flushing),
        .done               (capture_done),
        .abandoned          (capture_abandoned),
        .mem_ce             (capture_ce),
        .mem_addr           (capture_addr),
        .ref_wdata          (capture_ref_wdata),
        .fb_wdata           (capture_fb_wdata)
    );

    // ---------------------------------------------------------------
    // Sequencer
    // ---------------------------------------------------------------
    wire [15:0]  step;
    wire [15:0]  scale;

    wire         ref_ce;
    wire [7:0]   ref_addr;
    wire         fb_ce;
    wire [7:0]   fb_addr;
    wire         bas_ce;
    wire         bas_we;
    wire [7:0]   bas_addr;
    wire         tgt_ce;
    wire         tgt_we;
    wire [7:0]   tgt_addr;
    wire         mdl_ce;
    wire         mdl_we;
    wire [7:0]   mdl_addr;
    wire         gram_ce;
    wire         gram_we;
    wire [7:0]   gram_addr;

    wire         lanes_enable;
    wire         lane0_enable;
    wire         basis_enable;
    wire         window_enable;
    wire         basis_from_t;
    wire [1:0]   ref_lane;

    wire         stream_shift;
    wire         basis_shift;
    wire         history_shift;
    wire         history_preload;
    wire [1:0]   stream_lane;
    wire         side_load;
    wire         side_from_target;
    wire [1:0]   side_lane;
    wire         select_shift;
    wire         select_commit;
    wire [3:0]   select_a;
    wire [4:0]   select_b;
    wire         select_enable;
    wire         lane_valid;
    wire         inversion;
    wire [4:0]   inversion_select;

    wire         lane_conj;
    wire [1:0]   lane_shift;
    wire         lane_load;
    wire         lane_sub;
    wire         lane_a_update;
    wire         lane_b_update;

    wire         adapt_start;
    wire         lane_a_first_coef;
    wire [1:0]   load_source;
    wire [3:0]   coef_select;
    wire         entry_wide;
    wire         entry_check;
    wire         coef_clear;
    wire         coef_unit;
    wire [2:0]   mult_op;
    wire [3:0]   mult_index;
    wire         mult_scale_after;
    wire         divider_start;
    wire [1:0]   divider_source;
    wire         divider_term_enable;
    wire         gain_start;
    wire         rcp_load;
    wire         rcp_row0;
    wire         fit_capture;
    wire [2:0]   gram_write_lane;
    wire         gram_hold;
    wire         gram_write_rcp;
    wire         diag_accumulate;
    wire         t_preload;
    wire         t_start;
    wire         r_next_load;
    wire         z_swap;
    wire         tgt_capture;
    wire [1:0]   tgt_lane;
    wire         mdl_sample_load;
    wire         mdl_capture;
    wire [1:0]   mdl_lane;

    wire [35:0]  coef_operand;
    wire [15:0]  residual_peak;
    wire         saturation;
    wire         fit_rejected;
    wire         diag_floor;

    dpd_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk                 (clk_core),
        .reset               (logic_reset_core),
        .port_reset          (port_reset_core),
        .cmd_valid           (cmd_valid),
        .cmd_ready           (cmd_ready),
        .cmd_data            (cmd_data),
        .coef_valid          (coef_valid),
        .coef_ready          (coef_ready),
        .coef_data           (coef_data),
        .arm                 (arm),
        .arm_count           (arm_count),
        .capture_done        (capture_done),
        .capture_abandoned   (capture_abandoned),
        .capture_flushing    (capture_flushing),
        .step                (step),
        .scale               (scale),
        .ref_ce              (ref_ce),
        .ref_addr            (ref_addr),
        .fb_ce               (fb_ce),
        .fb_addr             (fb_addr),
        .bas_ce              (bas_ce),
        .bas_we              (bas_we),
        .bas_addr            (bas_addr),
        .tgt_ce              (tgt_ce),
        .tgt_we              (tgt_we),
        .tgt_addr            (tgt_addr),
        .mdl_ce              (mdl_ce),
        .mdl_we              (mdl_we),
        .mdl_addr            (mdl_addr),
        .gram_ce             (gram_ce),
        .gram_we             (gram_we),
        .gram_addr           (gram_addr),
        .lanes_enable        (lanes_enable),
        .lane0_enable        (lane0_enable),
        .basis_enable        (basis_enable),
        .window_enable       (window_enable),
        .basis_from_t        (basis_from_t),
        .ref_lane            (ref_lane),
        .stream_shift        (stream_shift),
        .basis_shift         (basis_shift),
        .history_shift       (history_shift),
        .history_preload     (history_preload),
        .stream_lane         (stream_lane),
        .side_load           (side_load),
        .side_from_target    (side_from_target),
        .side_lane           (side_lane),
        .select_shift        (select_shift),
        .select_commit       (select_commit),
        .select_a            (select_a),
        .select_b            (select_b),
        .select_enable       (select_enable),
        .lane_valid          (lane_valid),
        .inversion           (inversion),
        .inversion_select    (inversion_select),
        .lane_conj           (lane_conj),
        .lane_shift          (lane_shift),
        .lane_load           (lane_load),
        .lane_sub            (lane_sub),
        .lane_a_update       (lane_a_update),
        .lane_b_update       (lane_b_update),
        .adapt_start         (adapt_start),
        .lane_a_first_coef   (lane_a_first_coef),
        .load_source         (load_source),
        .coef_select         (coef_select),
        .entry_wide          (entry_wide),
        .entry_check         (entry_check),
        .coef_clear          (coef_clear),
        .coef_unit           (coef_unit),
        .mult_op             (mult_op),
        .mult_index          (mult_index),
        .mult_scale_after    (mult_scale_after),
        .divider_start       (divider_start),
        .divider_source      (divider_source),
        .divider_term_enable (divider_term_enable),
        .gain_start          (gain_start),
        .rcp_load            (rcp_load),
        .rcp_row0            (rcp_row0),
        .fit_capture         (fit_capture),
        .gram_write_lane     (gram_write_lane),
        .gram_hold           (gram_hold),
        .gram_write_rcp      (gram_write_rcp),
        .diag_accumulate     (diag_accumulate),
        .t_preload           (t_preload),
        .t_start             (t_start),
        .r_next_load         (r_next_load),
        .z_swap              (z_swap),
        .tgt_capture         (tgt_capture),
        .tgt_lane            (tgt_lane),
        .mdl_sample_load     (mdl_sample_load),
        .mdl_capture         (mdl_capture),
        .mdl_lane            (mdl_lane),
        .coef_operand        (coef_operand),
        .residual_peak       (residual_peak),
        .saturation          (saturation),
        .fit_rejected        (fit_rejected),
        .diag_floor          (diag_floor)
    );

    // ---------------------------------------------------------------
    // Memory pairs
    // ---------------------------------------------------------------
    wire [127:0] ref_rdata;
    wire [127:0] fb_rdata;
    wire [127:0] bas1_rdata;
    wire [127:0] bas3_rdata;
    wire [127:0] bas5_rdata;
    wire [127:0] bas7_rdata;
    wire [127:0] tgt_rdata;
    wire [127:0] mdl_rdata;
    wire [127:0] gram_rdata;

    wire [127:0] bas1_wdata;
    wire [127:0] bas3_wdata;
    wire [127:0] bas5_wdata;
    wire [127:0] bas7_wdata;
    wire [127:0] tgt_wdata;
    wire [127:0] mdl_wdata;
    wire [127:0] gram_wdata;

    // capture writes take ref and fb ahead of any read
    wire [7:0] ref_port_addr = capture_ce ? capture_addr : ref_addr;
    wire [7:0] fb_port_addr  = capture_ce ? capture_addr : fb_addr;

    dpd_sram_pair u_mem_ref (
        .clk     (clk_core),
        .scan_en (scan_en),
        .ce      (capture_ce | ref_ce),
        .we      (capture_ce),
        .addr    (ref_port_addr),
        .wdata   (capture_ref_wdata),
        .rdata   (ref_rdata)
    );

    dpd_sram_pair u_mem_fb (
        .clk     (clk_core),
        .scan_en (scan_en),
        .ce      (capture_ce | fb_ce),
        .we      (capture_ce),
        .addr    (fb_port_addr),
        .wdata   (capture_fb_wdata),
        .rdata   (fb_rdata)
    );

    dpd_sram_pair u_mem_tgt (
        .clk     (clk_core),
        .scan_en (scan_en),
        .ce      (tgt_ce),
        .we      (tgt_we),
        .addr    (tgt_addr),
        .wdata   (tgt_wdata),
        .rdata   (tgt_rdata)
    );

    dpd_sram_pair u_mem_bas1 (
        .clk     (clk_core),
        .scan_en (scan_en),
        .ce      (bas_ce),
        .we      (bas_we),
        .addr    (bas_addr),
        .wdata   (bas1_wdata),
        .rdata   (bas1_rdata)
    );

    dpd_sram_pair u_mem_bas3 (
        .clk     (clk_core),
        .scan_en (scan_en),
        .ce      (bas_ce),
        .we      (bas_we),
        .addr    (bas_addr),
        .wdata   (bas3_wdata),
        .rdata   (bas3_rdata)
    );

    dpd_sram_pair u_mem_bas5 (
        .clk     (clk_core),
        .scan_en (scan_en),
        .ce      (bas_ce),
        .we      (bas_we),
        .addr    (bas_addr),
        .wdata   (bas5_wdata),
        .rdata   (bas5_rdata)
    );

    dpd_sram_pair u_mem_bas7 (
        .clk     (clk_core),
        .scan_en (scan_en),
        .ce      (bas_ce),
        .we      (bas_we),
        .addr    (bas_addr),
        .wdata   (bas7_wdata),
        .rdata   (bas7_rdata)
    );

    dpd_sram_pair u_mem_mdl (
        .clk     (clk_core),
        .scan_en (scan_en),
        .ce      (mdl_ce),
        .we      (mdl_we),
        .addr    (mdl_addr),
        .wdata   (mdl_wdata),
        .rdata   (mdl_rdata)
    );

    dpd_sram_pair u_mem_gram (
        .clk     (clk_core),
        .scan_en (scan_en),
        .ce      (gram_ce),
        .we      (gram_we),
        .addr    (gram_addr),
        .wdata   (gram_wdata),
        .rdata   (gram_rdata)
    );

    // ---------------------------------------------------------------
    // Basis generator
    // ---------------------------------------------------------------
    wire        basis_clock;
    wire [31:0] sample_t;
    wire [31:0] basis_x;

    wire [15:0] psi3_re;
    wire [15:0] psi3_im;
    wire [15:0] psi5_re;
    wire [15:0] psi5_im;
    wire [15:0] psi7_re;
    wire [15:0] psi7_im;
    wire [15:0] psi1_aligned_re;
    wire [15:0] psi1_aligned_im;
    wire [15:0] psi3_aligned_re;
    wire [15:0] psi3_aligned_im;
    wire [15:0] psi5_aligned_re;
    wire [15:0] psi5_aligned_im;

    dpd_clock_gate u_gate_basis (
        .clk     (clk_core),
        .enable  (basis_enable),
        .scan_en (scan_en),
        .gclk    (basis_clock)
    );

    dpd_basis u_basis (
        .clk       (basis_clock),
        .x_re      (basis_x[15:0]),
        .x_im      (basis_x[31:16]),
        /* verilator lint_off PINCONNECTEMPTY */
        .m2        (),
        /* verilator lint_on PINCONNECTEMPTY */
        .psi3_re   (psi3_re),
        .psi3_im   (psi3_im),
        .psi5_re   (psi5_re),
        .psi5_im   (psi5_im),
        .psi7_re   (psi7_re),
        .psi7_im   (psi7_im),
        .psi1_d_re (psi1_aligned_re),
        .psi1_d_im (psi1_aligned_im),
        .psi3_d_re (psi3_aligned_re),
        .psi3_d_im (psi3_aligned_im),
        .psi5_d_re (psi5_aligned_re),
        .psi5_d_im (psi5_aligned_im)
    );

    // ---------------------------------------------------------------
    // Operand window
    // ---------------------------------------------------------------
    wire                  window_clock;
    wire [LANES*18-1:0]   window_a_re;
    wire [LANES*18-1:0]   window_a_im;
    wire [LANES*18-1:0]   window_b_re;
    wire [LANES*18-1:0]   window_b_im;
    wire [LANES-1:0]      window_add;

    dpd_clock_gate u_gate_window (
        .clk     (clk_core),
        .enable  (window_enable),
        .scan_en (scan_en),
        .gclk    (window_clock)
    );

    dpd_window #(
        .LANES (LANES)
    ) u_window (
        .clk              (window_clock),
        .scan_en          (scan_en),
        .bas1_rdata       (bas1_rdata),
        .bas3_rdata       (bas3_rdata),
        .bas5_rdata       (bas5_rdata),
        .bas7_rdata       (bas7_rdata),
        .fb_rdata         (fb_rdata),
        .tgt_rdata        (tgt_rdata),
        .psi1_aligned     ({psi1_aligned_im, psi1_aligned_re}),
        .psi3_aligned     ({psi3_aligned_im, psi3_aligned_re}),
        .psi5_aligned     ({psi5_aligned_im, psi5_aligned_re}),
        .psi7_aligned     ({psi7_im, psi7_re}),
        .psi3_early       ({psi3_im, psi3_re}),
        .psi5_early       ({psi5_im, psi5_re}),
        .sample_t         (sample_t),
        .stream_shift     (stream_shift),
        .basis_shift      (basis_shift),
        .history_shift    (history_shift),
        .history_preload  (history_preload),
        .stream_lane      (stream_lane),
        .side_load        (side_load),
        .side_from_target (side_from_target),
        .side_lane        (side_lane),
        .select_shift     (select_shift),
        .select_commit    (select_commit),
        .select_a         (select_a),
        .select_b         (select_b),
        .select_enable    (select_enable),
        .lane_valid       (lane_valid),
        .inversion        (inversion),
        .inversion_select (inversion_select),
        .lane_a_re        (window_a_re),
        .lane_a_im        (window_a_im),
        .lane_b_re        (window_b_re),
        .lane_b_im        (window_b_im),
        .lane_add         (window_add),
        .bas1_wdata       (bas1_wdata),
        .bas3_wdata       (bas3_wdata),
        .bas5_wdata       (bas5_wdata),
        .bas7_wdata       (bas7_wdata)
    );

    // ---------------------------------------------------------------
    // Lanes
    // ---------------------------------------------------------------
    wire [17:0]         update_a_re;
    wire [17:0]         update_a_im;
    wire [17:0]         update_b_re;
    wire [17:0]         update_b_im;
    wire [39:0]         update_load_re;
    wire [39:0]         update_load_im;

    wire [LANES*40-1:0] acc_re;
    wire [LANES*40-1:0] acc_im;
    // only lane 0's product feeds the update unit
    /* verilator lint_off UNUSEDSIGNAL */
    wire [LANES*37-1:0] prod_re;
    wire [LANES*37-1:0] prod_im;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_lane
            wire        lane_clock;
            wire        lane_enable = (k == 0) ? lane0_enable : lanes_enable;
            wire [17:0] a_re;
            wire [17:0] a_im;
            wire [17:0] b_re;
            wire [17:0] b_im;

            if (k == 0) begin : g_first
                assign a_re = lane_a_update ? update_a_re : window_a_re[17:0];
                assign a_im = lane_a_update ? update_a_im : window_a_im[17:0];
                assign b_re = lane_b_update ? update_b_re : window_b_re[17:0];
                assign b_im = lane_b_update ? update_b_im : window_b_im[17:0];
            end else begin : g_other
                assign a_re = window_a_re[18*k +: 18];
                assign a_im = window_a_im[18*k +: 18];
                assign b_re = window_b_re[18*k +: 18];
                assign b_im = window_b_im[18*k +: 18];
            end

            dpd_clock_gate u_gate (
                .clk     (clk_core),
                .enable  (lane_enable),
                .scan_en (scan_en),
                .gclk    (lane_clock)
            );

            dpd_lane u_lane (
                .clk     (lane_clock),
                .a_re    (a_re),
                .a_im    (a_im),
                .b_re    (b_re),
                .b_im    (b_im),
                .conj_a  (lane_conj),
                .shift   (lane_shift),
                .load    (lane_load),
                .load_re (update_load_re),
                .load_im (update_load_im),
                .add     (window_add[k]),
                .sub     (lane_sub),
                .prod_re (prod_re[37*k +: 37]),
                .prod_im (prod_im[37*k +: 37]),
                .acc_re  (acc_re[40*k +: 40]),
                .acc_im  (acc_im[40*k +: 40])
            );
        end
    endgenerate

    // ---------------------------------------------------------------
    // Update unit
    // ---------------------------------------------------------------
    dpd_update #(
        .LANES (LANES)
    ) u_update (
        .clk                 (clk_core),
        .reset               (logic_reset_core),
        .acc_re              (acc_re),
        .acc_im              (acc_im),
        .prod_re             (prod_re[36:0]),
        .prod_im             (prod_im[36:0]),
        .gram_rdata          (gram_rdata),
        .ref_rdata           (ref_rdata),
        .mdl_rdata           (mdl_rdata),
        .step                (step),
        .scale               (scale),
        .lane_a_first_coef   (lane_a_first_coef),
        .load_source         (load_source),
        .coef_select         (coef_select),
        .entry_wide          (entry_wide),
        .entry_check         (entry_check),
        .adapt_start         (adapt_start),
        .coef_clear          (coef_clear),
        .coef_unit           (coef_unit),
        .mult_op             (mult_op),
        .mult_index          (mult_index),
        .mult_scale_after    (mult_scale_after),
        .ref_lane            (ref_lane),
        .basis_from_t        (basis_from_t),
        .divider_start       (divider_start),
        .divider_source      (divider_source),
        .divider_term_enable (divider_term_enable),
        .gain_start          (gain_start),
        .rcp_load            (rcp_load),
        .rcp_row0            (rcp_row0),
        .fit_capture         (fit_capture),
        .gram_write_lane     (gram_write_lane),
        .gram_hold           (gram_hold),
        .gram_write_rcp      (gram_write_rcp),
        .diag_accumulate     (diag_accumulate),
        .t_preload           (t_preload),
        .t_start             (t_start),
        .r_next_load         (r_next_load),
        .z_swap              (z_swap),
        .tgt_capture         (tgt_capture),
        .tgt_lane            (tgt_lane),
        .mdl_sample_load     (mdl_sample_load),
        .mdl_capture         (mdl_capture),
        .mdl_lane            (mdl_lane),
        .lane_a_re           (update_a_re),
        .lane_a_im           (update_a_im),
        .lane_b_re           (update_b_re),
        .lane_b_im           (update_b_im),
        .lane_load_re        (update_load_re),
        .lane_load_im        (update_load_im),
        .sample_t            (sample_t),
        .basis_x             (basis_x),
        .coef_operand        (coef_operand),
        .gram_wdata          (gram_wdata),
        .tgt_wdata           (tgt_wdata),
        .mdl_wdata           (mdl_wdata),
        .residual_peak       (residual_peak),
        .saturation          (saturation),
        .fit_rejected        (fit_rejected),
        .diag_floor          (diag_floor)
    );

endmodule

`default_nettype wire
