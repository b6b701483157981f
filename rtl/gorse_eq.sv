// Burst equalizer top level with resets, clock gates, memories and their port sharing.
module gorse_eq #(
    parameter int ACS_UNITS = 1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    input  logic        in_valid,
    output logic        in_ready,
    input  logic        in_sop,
    input  logic [31:0] in_data,

    output logic        out_valid,
    input  logic        out_ready,
    output logic        out_sop,
    output logic        out_last,
    output logic        out_mod,
    output logic [7:0]  out_tag,
    output logic [31:0] out_data,

    output logic        stat_busy,
    output logic        stat_error,

    input  logic        ring_in_data,
    input  logic        ring_in_frame,
    output logic        ring_out_data,
    output logic        ring_out_frame,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // RESETS
    logic core_rst_n;
    logic core_reset_warn;                      // rst_n seen, the core resets two cycles later
    logic ring_node_rst_n;
    logic ring_reset_core_n;                    // ring reset in the core domain
    logic ring_reset_warn;                      // ring reset seen in the core domain
    logic core_reset_ring_n;                    // core reset in the ring domain
    logic core_cross_rst_n;

    // The core reset asserts on clk edges, two cycles after u_pinv accesses stop, so the
    // macro's pins never change between edges and no access is cut by the reset
    eq_reset_seq u_core_reset_seq (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .warn      (core_reset_warn),
        .rst_n_out (core_rst_n)
    );

    eq_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_node_rst_n)
    );

    // The core samples the node's own reset, which lasts a ring_clk cycle however short
    // the pulse on ring_rst_n, so every ring reset that the node acts on also cancels a
    // pending pinv request and clears the core ends of the crossings
    eq_reset_seq u_ring_reset_core_seq (
        .clk       (clk),
        .rst_n_in  (ring_node_rst_n),
        .test_mode (test_mode),
        .warn      (ring_reset_warn),
        .rst_n_out (ring_reset_core_n)
    );

    // Caught even while ring_clk is stopped, and sampled again in the ring as data
    eq_reset_sync u_core_reset_ring_sync (
        .clk       (ring_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_ring_n)
    );

    assign core_cross_rst_n = core_rst_n & ring_reset_core_n;

    // SCAN PORTS
    // scan_in is unused and scan_out low until scan insertion
    assign scan_out = 8'd0;

    // CLOCK GATES
    logic in_enable;
    logic est_enable;
    logic solve_enable;
    logic fir_enable;
    logic rsse_enable;
    logic trace_enable;
    logic sched_enable;
    logic hold_enable;
    logic clk_in;
    logic clk_est;
    logic clk_solve;
    logic clk_fir;
    logic clk_rsse;
    logic clk_trace;
    logic clk_sched;
    logic clk_ring;

    assign in_enable = in_valid & in_ready;

    eq_clock_gate u_in_gate (
        .clk         (clk),
        .enable      (in_enable),
        .test_enable (scan_en),
        .gclk        (clk_in)
    );

    eq_clock_gate u_est_gate (
        .clk         (clk),
        .enable      (est_enable | ~core_rst_n | core_reset_warn),
        .test_enable (scan_en),
        .gclk        (clk_est)
    );

    eq_clock_gate u_solve_gate (
        .clk         (clk),
        .enable      (solve_enable | ~core_rst_n),
        .test_enable (scan_en),
        .gclk        (clk_solve)
    );

    eq_clock_gate u_fir_gate (
        .clk         (clk),
        .enable      (fir_enable | ~core_rst_n),
        .test_enable (scan_en),
        .gclk        (clk_fir)
    );

    eq_clock_gate u_rsse_gate (
        .clk         (clk),
        .enable      (rsse_enable | ~core_rst_n),
        .test_enable (scan_en),
        .gclk        (clk_rsse)
    );

    eq_clock_gate u_trace_gate (
        .clk         (clk),
        .enable      (trace_enable | ~core_rst_n),
        .test_enable (scan_en),
        .gclk        (clk_trace)
    );

    eq_clock_gate u_sched_gate (
        .clk         (clk),
        .enable      (sched_enable | ~core_rst_n),
        .test_enable (scan_en),
        .gclk        (clk_sched)
    );

    eq_clock_gate u_ring_gate (
        .clk         (clk),
        .enable      (hold_enable),
        .test_enable (scan_en),
        .gclk        (clk_ring)
    );

    // INTAKE
    logic        admit_allowed;
    logic        admit;
    logic        admit_possible;
    logic [1:0]  admit_buffer;
    logic [2:0]  admit_tsc;
    logic [7:0]  admit_tag;
    logic        buffer_free;
    logic [1:0]  buffer_free_index;
    logic        buffers_reserved;
    logic [3:0]  in_bb_wr_en;
    logic [7:0]  in_bb_wr_addr;
    logic [31:0] in_bb_wr_data;
    logic [7:0]  malformed;
    logic        sched_admit_ok;
    logic        ring_admit_ok;

    assign admit_allowed = sched_admit_ok & ring_admit_ok;

    eq_in u_in (
        .clk               (clk),
        .clk_data          (clk_in),
        .rst_n             (core_rst_n),
        .in_valid          (in_valid),
        .in_ready          (in_ready),
        .in_sop            (in_sop),
        .in_data           (in_data),
        .admit_allowed     (admit_allowed),
        .admit             (admit),
        .admit_possible    (admit_possible),
        .admit_buffer      (admit_buffer),
        .admit_tsc         (admit_tsc),
        .admit_tag         (admit_tag),
        .buffer_free       (buffer_free),
        .buffer_free_index (buffer_free_index),
        .buffers_reserved  (buffers_reserved),
        .bb_wr_en          (in_bb_wr_en),
        .bb_wr_addr        (in_bb_wr_addr),
        .bb_wr_data        (in_bb_wr_data),
        .stat_error        (stat_error),
        .malformed         (malformed)
    );

    // SCHEDULE
    logic        estimator_slot;
    logic [2:0]  ctrl_soft_shift;
    logic        est_start;
    logic [1:0]  est_buffer;
    logic [2:0]  est_tsc;
    logic        solve_start;
    logic        solve_commit;
    logic        fir_start;
    logic [1:0]  fir_buffer;
    logic        fir_bank;
    logic        rsse_start;
    logic        rsse_bank;
    logic [2:0]  rsse_soft_shift;
    logic [2:0]  rsse_tsc;
    logic        trace_start;
    logic        trace_bank;
    logic        trace_mod;
    logic        out_due;
    logic        due_bank;
    logic        due_mod;
    logic [7:0]  due_tag;
    logic        last_beat_done;
    logic [15:0] bursts_done;
    logic        sol_mod;

    eq_sched #(
        .ACS_UNITS (ACS_UNITS)
    ) u_sched (
        .clk               (clk_sched),
        .rst_n             (core_rst_n),
        .admit             (admit),
        .admit_possible    (admit_possible),
        .admit_buffer      (admit_buffer),
        .admit_tsc         (admit_tsc),
        .admit_tag         (admit_tag),
        .ctrl_soft_shift   (ctrl_soft_shift),
        .admit_ok          (sched_admit_ok),
        .estimator_slot    (estimator_slot),
        .est_start         (est_start),
        .est_buffer        (est_buffer),
        .est_tsc           (est_tsc),
        .solve_start       (solve_start),
        .solve_commit      (solve_commit),
        .sol_mod           (sol_mod),
        .fir_start         (fir_start),
        .fir_buffer        (fir_buffer),
        .fir_bank          (fir_bank),
        .rsse_start        (rsse_start),
        .rsse_bank         (rsse_bank),
        .rsse_soft_shift   (rsse_soft_shift),
        .rsse_tsc          (rsse_tsc),
        .trace_start       (trace_start),
        .trace_bank        (trace_bank),
        .trace_mod         (trace_mod),
        .buffer_free       (buffer_free),
        .buffer_free_index (buffer_free_index),
        .out_due           (out_due),
        .due_bank          (due_bank),
        .due_mod           (due_mod),
        .due_tag           (due_tag),
        .last_beat_done    (last_beat_done),
        .buffers_reserved  (buffers_reserved),
        .stat_busy         (stat_busy),
        .bursts_done       (bursts_done),
        .sched_enable      (sched_enable),
        .est_enable        (est_enable),
        .solve_enable      (solve_enable),
        .fir_enable        (fir_enable),
        .rsse_enable       (rsse_enable),
        .trace_enable      (trace_enable)
    );

    // REGISTER RING
    logic        ring_pinv_wr_en;
    logic [8:0]  ring_pinv_wr_addr;
    logic [31:0] ring_pinv_wr_data;

    eq_ring u_ring (
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_node_rst_n),
        .ring_in_data      (ring_in_data),
        .ring_in_frame     (ring_in_frame),
        .ring_out_data     (ring_out_data),
        .ring_out_frame    (ring_out_frame),
        .clk               (clk),
        .clk_hold          (clk_ring),
        .core_reset_ring_n (core_reset_ring_n),
        .core_rst_n        (core_rst_n),
        .core_cross_rst_n  (core_cross_rst_n),
        .crossing_rst_n    (ring_reset_core_n),
        .core_reset_warn   (core_reset_warn),
        .ring_reset_warn   (ring_reset_warn),
        .hold_enable       (hold_enable),
        .ctrl_soft_shift   (ctrl_soft_shift),
        .admit_ok          (ring_admit_ok),
        .estimator_slot    (estimator_slot),
        .bursts_done       (bursts_done),
        .malformed         (malformed),
        .stat_busy         (stat_busy),
        .pinv_wr_en        (ring_pinv_wr_en),
        .pinv_wr_addr      (ring_pinv_wr_addr),
        .pinv_wr_data      (ring_pinv_wr_data)
    );

    // ESTIMATOR
    logic              est_bb_rd_en;
    logic [7:0]        est_bb_rd_addr;
    logic [31:0]       est_bb_rd_data;
    logic              est_pinv_rd_en;
    logic [8:0]        est_pinv_rd_addr;
    logic [31:0]       pinv_rdata;
    logic              res_valid;
    logic [4:0]        res_index;
    logic [20:0]       res_i;
    logic [20:0]       res_q;
    logic              est_done;
    logic              est_mod;
    logic [6*18-1:0]   est_h_i;
    logic [6*18-1:0]   est_h_q;

    eq_est u_est (
        .clk          (clk_est),
        .rst_n        (core_rst_n),
        .est_start    (est_start),
        .est_buffer   (est_buffer),
        .est_tsc      (est_tsc),
        .bb_rd_en     (est_bb_rd_en),
        .bb_rd_buffer (),
        .bb_rd_addr   (est_bb_rd_addr),
        .bb_rd_data   (est_bb_rd_data),
        .pinv_close   (core_reset_warn),
        .pinv_rd_en   (est_pinv_rd_en),
        .pinv_rd_addr (est_pinv_rd_addr),
        .pinv_rd_data (pinv_rdata),
        .res_valid    (res_valid),
        .res_index    (res_index),
        .res_i        (res_i),
        .res_q        (res_q),
        .est_done     (est_done),
        .est_mod      (est_mod),
        .est_h_i      (est_h_i),
        .est_h_q      (est_h_q)
    );

    // SOLVER
    logic              scratch_en;
    logic              scratch_we;
    logic [5:0]        scratch_addr;
    logic [63:0]       scratch_wdata;
    logic [63:0]       scratch_rdata;
    logic [3:0]        sol_shift;
    logic [2*5*18-1:0] sol_fir_i;
    logic [2*5*18-1:0] sol_fir_q;
    logic [2*6*16-1:0] sol_b_i;
    logic [2*6*16-1:0] sol_b_q;

    eq_solve u_solve (
        .clk           (clk_solve),
        .rst_n         (core_rst_n),
        .solve_start   (solve_start),
        .solve_commit  (solve_commit),
        .res_valid     (res_valid),
        .res_index     (res_index),
        .res_i         (res_i),
        .res_q         (res_q),
        .est_done      (est_done),
        .est_mod       (est_mod),
        .est_h_i       (est_h_i),
        .est_h_q       (est_h_q),
        .scratch_en    (scratch_en),
        .scratch_we    (scratch_we),
        .scratch_addr  (scratch_addr),
        .scratch_wdata (scratch_wdata),
        .scratch_rdata (scratch_rdata),
        .sol_mod       (sol_mod),
        .sol_shift     (sol_shift),
        .sol_fir_i     (sol_fir_i),
        .sol_fir_q     (sol_fir_q),
        .sol_b_i       (sol_b_i),
        .sol_b_q       (sol_b_q)
    );

    // FIR ENGINE
    logic        fir_bb_rd_en;
    logic [7:0]  fir_bb_rd_addr;
    logic [31:0] fir_bb_rd_data;
    logic        fir_filt_en;
    logic [7:0]  fir_filt_addr;
    logic [31:0] fir_filt_wdata;
    logic        filt_fir_stall;

    eq_fir u_fir (
        .clk            (clk_fir),
        .rst_n          (core_rst_n),
        .start          (fir_start),
        .start_buffer   (fir_buffer),
        .start_bank     (fir_bank),
        .sol_mod        (sol_mod),
        .sol_shift      (sol_shift),
        .sol_fir_i      (sol_fir_i),
        .sol_fir_q      (sol_fir_q),
        .bb_rd_en       (fir_bb_rd_en),
        .bb_rd_buffer   (),
        .bb_rd_addr     (fir_bb_rd_addr),
        .bb_rd_data     (fir_bb_rd_data),
        .filt_wr_en     (fir_filt_en),
        .filt_wr_bank   (),
        .filt_wr_addr   (fir_filt_addr),
        .filt_wr_data   (fir_filt_wdata),
        .filt_fir_stall (filt_fir_stall),
        .done           ()
    );

    // SEQUENCE ESTIMATOR
    logic        rsse_filt_en;
    logic        rsse_filt_bank;
    logic [7:0]  rsse_filt_addr;
    logic [31:0] rsse_filt_rdata;
    logic [1:0]  rsse_dec_en;
    logic [15:0] rsse_dec_addr;
    logic [31:0] rsse_dec_wdata;
    logic [1:0]  rsse_md_en;
    logic [15:0] rsse_md_addr;
    logic [63:0] rsse_md_wdata;
    logic [2:0]  best_west;
    logic [2:0]  best_east;

    eq_rsse #(
        .ACS_UNITS (ACS_UNITS)
    ) u_rsse (
        .clk              (clk_rsse),
        .rst_n            (core_rst_n),
        .start            (rsse_start),
        .start_bank       (rsse_bank),
        .start_mod        (sol_mod),
        .start_soft_shift (rsse_soft_shift),
        .start_tsc        (rsse_tsc),
        .sol_b_i          (sol_b_i),
        .sol_b_q          (sol_b_q),
        .filt_rd_en       (rsse_filt_en),
        .filt_rd_bank     (rsse_filt_bank),
        .filt_rd_addr     (rsse_filt_addr),
        .filt_rd_data     (rsse_filt_rdata),
        .dec_wr_en        (rsse_dec_en),
        .dec_wr_addr      (rsse_dec_addr),
        .dec_wr_data      (rsse_dec_wdata),
        .md_wr_en         (rsse_md_en),
        .md_wr_addr       (rsse_md_addr),
        .md_wr_data       (rsse_md_wdata),
        .done             (),
        .best_west        (best_west),
        .best_east        (best_east)
    );

    // TRACEBACK AND SOFT-BIT STREAM
    logic [1:0]  trace_dec_en;
    logic [7:0]  trace_dec_addr;
    logic [31:0] dec_rdata;
    logic [1:0]  trace_md_en;
    logic [7:0]  trace_md_addr;
    logic [63:0] md_rdata;
    logic        tb_filt_en;
    logic        tb_filt_bank;
    logic [3:0]  tb_filt_byte_en;
    logic [7:0]  tb_filt_addr;
    logic [31:0] tb_filt_wdata;
    logic        out_filt_en;
    logic        out_filt_bank;
    logic [7:0]  out_filt_addr;
    logic [31:0] out_filt_rdata;

    eq_trace u_trace (
        .clk             (clk_trace),
        .rst_n           (core_rst_n),
        .trace_start     (trace_start),
        .trace_bank      (trace_bank),
        .trace_mod       (trace_mod),
        .best_west       (best_west),
        .best_east       (best_east),
        .trace_done      (),
        .dec_rd_en       (trace_dec_en),
        .dec_rd_addr     (trace_dec_addr),
        .dec_rd_data     (dec_rdata),
        .md_rd_en        (trace_md_en),
        .md_rd_addr      (trace_md_addr),
        .md_rd_data      (md_rdata),
        .filt_wr_en      (tb_filt_en),
        .filt_wr_bank    (tb_filt_bank),
        .filt_wr_addr    (tb_filt_addr),
        .filt_wr_byte_en (tb_filt_byte_en),
        .filt_wr_data    (tb_filt_wdata),
        .filt_rd_en      (out_filt_en),
        .filt_rd_bank    (out_filt_bank),
        .filt_rd_addr    (out_filt_addr),
        .filt_rd_data    (out_filt_rdata),
        .out_due         (out_due),
        .out_due_bank    (due_bank),
        .out_due_mod     (due_mod),
        .out_due_tag     (due_tag),
        .out_valid       (out_valid),
        .out_ready       (out_ready),
        .out_sop         (out_sop),
        .out_last        (out_last),
        .out_mod         (out_mod),
        .out_tag         (out_tag),
        .out_data        (out_data),
        .last_beat_done  (last_beat_done)
    );

    // BURST BUFFERS
    // Port B goes to whichever of the estimator and the FIR engine owns the buffer
    logic [3:0]  bb_rd_en;
    logic [7:0]  bb_rd_addr [4];
    logic [31:0] bb_rd_data [4];
    logic [3:0]  est_bb_select;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            est_bb_select[i] = est_bb_rd_en & (est_buffer == 2'(i));
            bb_rd_en[i] = est_bb_select[i] | (fir_bb_rd_en & (fir_buffer == 2'(i)));
            bb_rd_addr[i] = est_bb_select[i] ? est_bb_rd_addr : fir_bb_rd_addr;
        end
    end

    assign est_bb_rd_data = bb_rd_data[est_buffer];
    assign fir_bb_rd_data = bb_rd_data[fir_buffer];

    eq_sram_2p256x32 u_bb0 (
        .clk     (clk),
        .wr_en   (in_bb_wr_en[0]),
        .wr_addr (in_bb_wr_addr),
        .wr_data (in_bb_wr_data),
        .rd_en   (bb_rd_en[0]),
        .rd_addr (bb_rd_addr[0]),
        .rd_data (bb_rd_data[0])
    );

    eq_sram_2p256x32 u_bb1 (
        .clk     (clk),
        .wr_en   (in_bb_wr_en[1]),
        .wr_addr (in_bb_wr_addr),
        .wr_data (in_bb_wr_data),
        .rd_en   (bb_rd_en[1]),
        .rd_addr (bb_rd_addr[1]),
        .rd_data (bb_rd_data[1])
    );

    eq_sram_2p256x32 u_bb2 (
        .clk     (clk),
        .wr_en   (in_bb_wr_en[2]),
        .wr_addr (in_bb_wr_addr),
        .wr_data (in_bb_wr_data),
        .rd_en   (bb_rd_en[2]),
        .rd_addr (bb_rd_addr[2]),
        .rd_data (bb_rd_data[2])
    );

    eq_sram_2p256x32 u_bb3 (
        .clk     (clk),
        .wr_en   (in_bb_wr_en[3]),
        .wr_addr (in_bb_wr_addr),
        .wr_data (in_bb_wr_data),
        .rd_en   (bb_rd_en[3]),
        .rd_addr (bb_rd_addr[3]),
        .rd_data (bb_rd_data[3])
    );

    // PSEUDO-INVERSE MEMORY
    // Ring writes are granted only outside the estimator slot, so they never meet a read
    eq_sram_1p512x32 u_pinv (
        .clk   (clk),
        .en    (est_pinv_rd_en | ring_pinv_wr_en),
        .we    (ring_pinv_wr_en),
        .addr  (ring_pinv_wr_en ? ring_pinv_wr_addr : est_pinv_rd_addr),
        .wdata (ring_pinv_wr_data),
        .rdata (pinv_rdata)
    );

    // SCRATCH MEMORY
    eq_sram_1p64x64 u_scratch (
        .clk   (clk),
        .en    (scratch_en),
        .we    (scratch_we),
        .addr  (scratch_addr),
        .wdata (scratch_wdata),
        .rdata (scratch_rdata)
    );

    // FILTERED-BURST MEMORIES
    // An RSSE read wins over a FIR write to the same bank, which then waits a cycle
    logic [1:0]  filt_en;
    logic [1:0]  filt_we;
    logic [3:0]  filt_byte_en [2];
    logic [7:0]  filt_addr [2];
    logic [31:0] filt_wdata [2];
    logic [31:0] filt_rdata [2];
    logic [1:0]  rsse_filt_select;
    logic [1:0]  fir_filt_select;
    logic [1:0]  tb_filt_select;
    logic [1:0]  out_filt_select;

    assign filt_fir_stall = fir_filt_en & rsse_filt_en & (fir_bank == rsse_filt_bank);

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            rsse_filt_select[b] = rsse_filt_en & (rsse_filt_bank == 1'(b));
            fir_filt_select[b] = fir_filt_en & (fir_bank == 1'(b)) & ~rsse_filt_select[b];
            tb_filt_select[b] = tb_filt_en & (tb_filt_bank == 1'(b));
            out_filt_select[b] = out_filt_en & (out_filt_bank == 1'(b));
            filt_en[b] = rsse_filt_select[b] | fir_filt_select[b] | tb_filt_select[b] | out_filt_select[b];
            filt_we[b] = fir_filt_select[b] | tb_filt_select[b];
            filt_byte_en[b] = tb_filt_select[b] ? tb_filt_byte_en : 4'b1111;
            filt_wdata[b] = tb_filt_select[b] ? tb_filt_wdata : fir_filt_wdata;
            if (rsse_filt_select[b]) begin
                filt_addr[b] = rsse_filt_addr;
            end else if (tb_filt_select[b]) begin
                filt_addr[b] = tb_filt_addr;
            end else if (out_filt_select[b]) begin
                filt_addr[b] = out_filt_addr;
            end else begin
                filt_addr[b] = fir_filt_addr;
            end
        end
    end

    // Read data follows the bank of the request two cycles back
    logic [1:0] rsse_read_bank;
    logic [1:0] out_read_bank;

    always_ff @(posedge clk) begin
        rsse_read_bank <= {rsse_read_bank[0], rsse_filt_bank};
        out_read_bank <= {out_read_bank[0], out_filt_bank};
    end

    assign rsse_filt_rdata = filt_rdata[rsse_read_bank[1]];
    assign out_filt_rdata = filt_rdata[out_read_bank[1]];

    eq_sram_1p256x32 u_filt0 (
        .clk     (clk),
        .en      (filt_en[0]),
        .we      (filt_we[0]),
        .byte_en (filt_byte_en[0]),
        .addr    (filt_addr[0]),
        .wdata   (filt_wdata[0]),
        .rdata   (filt_rdata[0])
    );

    eq_sram_1p256x32 u_filt1 (
        .clk     (clk),
        .en      (filt_en[1]),
        .we      (filt_we[1]),
        .byte_en (filt_byte_en[1]),
        .addr    (filt_addr[1]),
        .wdata   (filt_wdata[1]),
        .rdata   (filt_rdata[1])
    );

    // DECISION AND METRIC MEMORIES
    // The RSSE writes a burst's halves before its traceback reads them, so the two never meet
    eq_sram_1p256x16 u_dec0 (
        .clk   (clk),
        .en    (rsse_dec_en[0] | trace_dec_en[0]),
        .we    (rsse_dec_en[0]),
        .addr  (rsse_dec_en[0] ? rsse_dec_addr[7:0] : trace_dec_addr),
        .wdata (rsse_dec_wdata[15:0]),
        .rdata (dec_rdata[15:0])
    );

    eq_sram_1p256x16 u_dec1 (
        .clk   (clk),
        .en    (rsse_dec_en[1] | trace_dec_en[1]),
        .we    (rsse_dec_en[1]),
        .addr  (rsse_dec_en[1] ? rsse_dec_addr[15:8] : trace_dec_addr),
        .wdata (rsse_dec_wdata[31:16]),
        .rdata (dec_rdata[31:16])
    );

    eq_sram_1p256x32 u_md0 (
        .clk     (clk),
        .en      (rsse_md_en[0] | trace_md_en[0]),
        .we      (rsse_md_en[0]),
        .byte_en (4'b1111),
        .addr    (rsse_md_en[0] ? rsse_md_addr[7:0] : trace_md_addr),
        .wdata   (rsse_md_wdata[31:0]),
        .rdata   (md_rdata[31:0])
    );

    eq_sram_1p256x32 u_md1 (
        .clk     (clk),
        .en      (rsse_md_en[1] | trace_md_en[1]),
        .we      (rsse_md_en[1]),
        .byte_en (4'b1111),
        .addr    (rsse_md_en[1] ? rsse_md_addr[15:8] : trace_md_addr),
        .wdata   (rsse_md_wdata[63:32]),
        .rdata   (md_rdata[63:32])
    );

    // CHECKS
    assert property (@(posedge clk) disable iff (!core_rst_n) !(est_pinv_rd_en && ring_pinv_wr_en));
    assert property (@(posedge clk) disable iff (!core_rst_n) !(est_bb_rd_en && fir_bb_rd_en && est_buffer == fir_buffer));
    assert property (@(posedge clk) disable iff (!core_rst_n) !(tb_filt_en && (rsse_filt_en && rsse_filt_bank == tb_filt_bank || fir_filt_en && fir_bank == tb_filt_bank || out_filt_en && out_filt_bank == tb_filt_bank)));
    assert property (@(posedge clk) disable iff (!core_rst_n) !(out_filt_en && (rsse_filt_en && rsse_filt_bank == out_filt_bank || fir_filt_en && fir_bank == out_filt_bank)));
    assert property (@(posedge clk) disable iff (!core_rst_n) !(rsse_dec_en[0] && trace_dec_en[0] || rsse_dec_en[1] && trace_dec_en[1]));
    assert property (@(posedge clk) disable iff (!core_rst_n) !(rsse_md_en[0] && trace_md_en[0] || rsse_md_en[1] && trace_md_en[1]));

endmodule
