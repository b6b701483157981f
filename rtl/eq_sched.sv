// Frame timer that runs each admitted burst through the fixed processing schedule.
module eq_sched #(
    parameter int ACS_UNITS = 2
) (
    input  logic        clk,
    input  logic        rst_n,

    // ADMISSION
    input  logic        admit,
    input  logic        admit_possible,         // superset of admit without the stream's valid
    input  logic [1:0]  admit_buffer,
    input  logic [2:0]  admit_tsc,
    input  logic [7:0]  admit_tag,
    input  logic [2:0]  ctrl_soft_shift,        // core copy, sampled at admission
    output logic        admit_ok,               // schedule allows an admission two edges on
    output logic        estimator_slot,         // a burst is in its cycles 0 to 299

    // PROCESSING PULSES
    output logic        est_start,
    output logic [1:0]  est_buffer,
    output logic [2:0]  est_tsc,
    output logic        solve_start,
    output logic        solve_commit,
    input  logic        sol_mod,
    output logic        fir_start,
    output logic [1:0]  fir_buffer,
    output logic        fir_bank,
    output logic        rsse_start,
    output logic        rsse_bank,
    output logic [2:0]  rsse_soft_shift,
    output logic [2:0]  rsse_tsc,
    output logic        trace_start,
    output logic        trace_bank,
    output logic        trace_mod,
    output logic        buffer_free,
    output logic [1:0]  buffer_free_index,
    output logic        out_due,
    output logic        due_bank,
    output logic        due_mod,
    output logic [7:0]  due_tag,

    // OUTPUT STREAM AND STATUS
    input  logic        last_beat_done,
    input  logic        buffers_reserved,
    output logic        stat_busy,
    output logic [15:0] bursts_done,

    // CLOCK ENABLES
    output logic        sched_enable,
    output logic        est_enable,
    output logic        solve_enable,
    output logic        fir_enable,
    output logic        rsse_enable,
    output logic        trace_enable
);

    // SCHEDULE
    // A pulse due at cycle c is set by edge c - 1, so the front timer compares with c - 2
    // and the back timer, which reads 0 after edge 1700, with c - 1702. The RSSE starts
    // 61 steps and its 12-cycle pipeline before the traceback.
    localparam int STEP_CYCLES = (16 + ACS_UNITS - 1) / ACS_UNITS;
    localparam int TRACE_CYCLE = (ACS_UNITS == 1) ? 2750 : 2600;
    localparam int RSSE_CYCLE = TRACE_CYCLE - (61 * STEP_CYCLES + 12);
    localparam int FREE_CYCLE = 2900;
    localparam int DUE_CYCLE = 3199;
    localparam logic [10:0] SOLVE_AT = 11'd298;
    localparam logic [10:0] COMMIT_AT = 11'd1697;
    localparam logic [10:0] FIR_AT = 11'd1698;
    localparam logic [10:0] FRONT_LAST = 11'd1699;
    localparam logic [10:0] RSSE_AT = 11'(RSSE_CYCLE - 1702);
    localparam logic [10:0] TRACE_AT = 11'(TRACE_CYCLE - 1702);
    localparam logic [10:0] FREE_AT = 11'(FREE_CYCLE - 1702);
    localparam logic [10:0] DUE_AT = 11'(DUE_CYCLE - 1702);
    localparam logic [10:0] EST_WINDOW = 11'd305;
    localparam logic [10:0] FIR_WINDOW = 11'(TRACE_CYCLE - 1700);
    localparam logic [10:0] RSSE_WINDOW = 11'(TRACE_CYCLE - 1698);

    // Front stage: cycles 0 to 1699 of the newest burst
    logic        front_active;
    logic [10:0] front_count;
    logic [1:0]  front_buffer;
    logic [7:0]  front_tag;
    logic [2:0]  front_soft_shift;
    logic [2:0]  front_tsc;
    logic        front_bank;

    // Back stage: cycles 1700 to 3199 of the burst before
    logic        back_active;
    logic [10:0] back_count;
    logic [1:0]  back_buffer;
    logic [7:0]  back_tag;
    logic [2:0]  back_soft_shift;
    logic [2:0]  back_tsc;
    logic        back_bank;
    logic        back_mod;

    logic        bank_next;                 // filtered-burst memory of the next burst
    logic [1:0]  outstanding;               // admitted, last beat not yet accepted
    logic [1:0]  waiting;                   // due, last beat not yet accepted
    logic        front_done;
    logic        busy_now;

    assign front_done = front_active & (front_count == FRONT_LAST);

    // FRONT TIMER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_active <= 1'b0;
            front_count <= 11'd0;
            bank_next <= 1'b0;
        end else begin
            if (admit) begin
                front_active <= 1'b1;
                front_count <= 11'd0;
                bank_next <= ~bank_next;
            end else if (front_done) begin
                front_active <= 1'b0;
            end else if (front_active) begin
                front_count <= front_count + 11'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (admit) begin
            front_buffer <= admit_buffer;
            front_tag <= admit_tag;
            front_soft_shift <= ctrl_soft_shift;
            front_tsc <= admit_tsc;
            front_bank <= bank_next;
        end
    end

    // BACK TIMER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            back_active <= 1'b0;
            back_count <= 11'd0;
        end else begin
            if (front_done) begin
                back_active <= 1'b1;
                back_count <= 11'd0;
            end else if (back_active && back_count == DUE_AT) begin
                back_active <= 1'b0;
            end else if (back_active) begin
                back_count <= back_count + 11'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (front_done) begin
            back_buffer <= front_buffer;
            back_tag <= front_tag;
            back_soft_shift <= front_soft_shift;
            back_tsc <= front_tsc;
            back_bank <= front_bank;
            back_mod <= sol_mod;
        end
    end

    // PULSES
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            est_start <= 1'b0;
            solve_start <= 1'b0;
            solve_commit <= 1'b0;
            fir_start <= 1'b0;
            rsse_start <= 1'b0;
            trace_start <= 1'b0;
            buffer_free <= 1'b0;
            out_due <= 1'b0;
        end else begin
            est_start <= admit;
            solve_start <= front_active & (front_count == SOLVE_AT);
            solve_commit <= front_active & (front_count == COMMIT_AT);
            fir_start <= front_active & (front_count == FIR_AT);
            rsse_start <= back_active & (back_count == RSSE_AT);
            trace_start <= back_active & (back_count == TRACE_AT);
            buffer_free <= back_active & (back_count == FREE_AT);
            out_due <= back_active & (back_count == DUE_AT);
        end
    end

    // PAYLOADS
    // Each holds until the next pulse of its kind
    always_ff @(posedge clk) begin
        if (admit) begin
            est_buffer <= admit_buffer;
            est_tsc <= admit_tsc;
        end
        if (front_active && front_count == FIR_AT) begin
            fir_buffer <= front_buffer;
            fir_bank <= front_bank;
        end
        if (back_active && back_count == RSSE_AT) begin
            rsse_bank <= back_bank;
            rsse_soft_shift <= back_soft_shift;
            rsse_tsc <= back_tsc;
        end
        if (back_active && back_count == TRACE_AT) begin
            trace_bank <= back_bank;
            trace_mod <= back_mod;
        end
        if (back_active && back_count == FREE_AT) begin
            buffer_free_index <= back_buffer;
        end
        if (back_active && back_count == DUE_AT) begin
            due_bank <= back_bank;
            due_mod <= back_mod;
            due_tag <= back_tag;
        end
    end

    // BURSTS IN FLIGHT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= 2'd0;
            waiting <= 2'd0;
            bursts_done <= 16'd0;
        end else begin
            outstanding <= outstanding + 2'(admit) - 2'(last_beat_done);
            waiting <= waiting + 2'(out_due) - 2'(last_beat_done);
            if (last_beat_done) begin
                bursts_done <= bursts_done + 16'd1;
            end
        end
    end

    // Admission two edges on needs the front stage free by then and at most one burst still out
    assign admit_ok = (~front_active | (front_count >= FIR_AT)) & ~outstanding[1];
    assign estimator_slot = front_active & (front_count < 11'd300);

    // BUSY FLAG
    assign busy_now = buffers_reserved | (outstanding != 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_busy <= 1'b0;
        end else begin
            stat_busy <= busy_now;
        end
    end

    // CLOCK ENABLES
    // The clock gate's enable leaves out in_valid, whose port budget leaves too
    // little time ahead of the gate's early clock
    assign sched_enable = admit_possible | front_active | back_active | out_due | last_beat_done | (busy_now ^ stat_busy);
    assign est_enable = front_active & (front_count < EST_WINDOW);
    assign solve_enable = front_active;
    assign fir_enable = fir_start | (back_active & (back_count < FIR_WINDOW));
    assign rsse_enable = back_active & (back_count >= RSSE_AT) & (back_count < RSSE_WINDOW);
    assign trace_enable = (back_active & (back_count >= TRACE_AT)) | out_due | (waiting != 2'd0);

    // CHECKS
    assert property (@(posedge clk) disable iff (!rst_n) !(admit && front_active && !front_done));
    assert property (@(posedge clk) disable iff (!rst_n) !(front_done && back_active));
    assert property (@(posedge clk) disable iff (!rst_n) !(admit && outstanding == 2'd2));
    assert property (@(posedge clk) disable iff (!rst_n) !(last_beat_done && waiting == 2'd0));

endmodule
