// Register ring node with its registers and the crossings to and from the core.
module eq_ring (
    // RING CLOCK DOMAIN
    input  logic        ring_clk,
    input  logic        ring_rst_n,             // node, registers and the ring ends of the crossings
    input  logic        ring_in_data,
    input  logic        ring_in_frame,
    output logic        ring_out_data,
    output logic        ring_out_frame,

    // CORE CLOCK DOMAIN
    input  logic        clk,
    input  logic        clk_hold,               // gated, loads the held words
    input  logic        core_reset_ring_n,      // rst_n, asserted asynchronously in the ring domain
    input  logic        core_rst_n,
    input  logic        core_cross_rst_n,       // CTRL copy and its load, also held by a ring reset
    input  logic        crossing_rst_n,         // core ends of the crossings: ring reset only
    input  logic        core_reset_warn,        // the core resets in two cycles
    input  logic        ring_reset_warn,        // the core ends of the crossings reset in two cycles
    output logic        hold_enable,
    output logic [2:0]  ctrl_soft_shift,
    output logic        admit_ok,               // enable copy set and no pinv write pending
    input  logic        estimator_slot,
    input  logic [15:0] bursts_done,
    input  logic [7:0]  malformed,
    input  logic        stat_busy,
    output logic        pinv_wr_en,
    output logic [8:0]  pinv_wr_addr,
    output logic [31:0] pinv_wr_data
);

    localparam logic [31:0] ID_VALUE = 32'h47450001;
    localparam logic [31:0] CTRL_RESET = 32'h00000070;
    localparam logic [5:0]  LAST_BIT = 6'd43;
    localparam logic [5:0]  FRAME_BITS = 6'd44;

    // RING SIDE
    logic        frame_previous;
    logic [5:0]  bit_count;                     // bits of this frame received so far
    logic [11:0] header;                        // write bit and address
    logic [31:0] data_shift;
    logic        substitute;
    logic [10:0] address_now;
    logic        read_hit;
    logic [31:0] read_value;
    logic        write_now;
    logic [10:0] write_address;
    logic [31:0] write_data;
    logic [31:0] ctrl;
    logic [31:0] ctrl_held;                     // CTRL as last sent to the core
    logic [25:0] status;
    logic [1:0]  flags;                         // written, refused
    logic        pending;
    logic        core_up;
    logic        core_pin_up;
    logic        core_reset_up;
    logic        ctrl_toggle;
    logic        ctrl_sent;
    logic        ctrl_resend;
    logic        ctrl_write_coming;             // the frame in progress writes CTRL
    logic        request_toggle;
    logic [8:0]  request_address;
    logic [31:0] request_data;
    logic        status_synced;
    logic        status_seen;
    logic        status_event;
    logic        answer_synced;
    logic        answer_seen;
    logic        answer_event;
    logic        ctrl_write;
    logic        flags_write;
    logic        pinv_write;
    logic        request_send;

    // CORE SIDE
    logic        ctrl_enable;
    logic        ctrl_synced;
    logic        ctrl_seen;
    logic        ctrl_event;
    logic [1:0]  ctrl_wait;                     // cycles until CTRL is loaded
    logic        ctrl_load;
    logic        request_synced;
    logic        request_seen;
    logic        request_event;
    logic [2:0]  request_wait;                  // cycles until the pending request is decided
    logic        request_pending;
    logic        request_decide;
    logic        request_cancel;                // a reset was seen while the request waited
    logic        reset_warn;
    logic        grant;
    logic        answer_toggle;
    logic        answer_granted;
    logic [5:0]  status_timer;
    logic        status_send;
    logic        status_toggle;
    logic [25:0] status_hold;

    // FRAME RECEIVER
    // The marker history has no reset, so after a ring reset the rest of a frame in flight is not taken for a new one
    always_ff @(posedge ring_clk) begin
        frame_previous <= ring_in_frame;
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            bit_count <= 6'd0;
        end else if (!ring_in_frame) begin
            bit_count <= 6'd0;
        end else if (bit_count == 6'd0) begin
            if (!frame_previous) begin
                bit_count <= 6'd1;
            end
        end else if (bit_count != FRAME_BITS) begin
            bit_count <= bit_count + 6'd1;
        end
    end

    assign address_now = {header[9:0], ring_in_data};
    assign read_hit = ~header[10] & ((address_now[10:2] == 9'd0) | (address_now[10:9] == 2'b10));

    always_comb begin
        case (address_now[1:0])
            2'd0:    read_value = ID_VALUE;
            2'd1:    read_value = ctrl;
            2'd2:    read_value = {6'd0, status};
            default: read_value = {30'd0, flags};
        endcase
        if (address_now[10]) begin
            read_value = 32'd0;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (bit_count < 6'd12) begin
            header <= {header[10:0], ring_in_data};
        end
        if (ring_in_frame && bit_count == 6'd11 && read_hit) begin
            data_shift <= read_value;
        end else begin
            data_shift <= {data_shift[30:0], ring_in_data};
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            substitute <= 1'b0;
        end else if (!ring_in_frame || bit_count == LAST_BIT) begin
            substitute <= 1'b0;
        end else if (bit_count == 6'd11) begin
            substitute <= read_hit;
        end
    end

    // PASS-THROUGH
    // No reset, so a frame in flight leaves the node as received while the ring is in reset
    always_ff @(posedge ring_clk) begin
        ring_out_frame <= ring_in_frame;
        ring_out_data <= substitute ? data_shift[31] : ring_in_data;
    end

    // WRITES
    assign write_now = ring_in_frame & (bit_count == LAST_BIT) & header[11];
    assign write_address = header[10:0];
    assign write_data = {data_shift[30:0], ring_in_data};
    assign ctrl_write = write_now & (write_address == 11'h001);
    assign flags_write = write_now & (write_address == 11'h003);
    assign pinv_write = write_now & (write_address[10:9] == 2'b10);
    // A pinv write goes to the core only after CTRL has been sent there again
    assign request_send = pinv_write & core_up & ctrl_sent & ~pending;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ctrl <= CTRL_RESET;
            status <= 26'd0;
            flags <= 2'b00;
            pending <= 1'b0;
        end else begin
            if (ctrl_write) begin
                ctrl <= write_data;
            end
            // A core that has not been reset with clk running can hold any toggle
            if (status_event && core_pin_up) begin
                status <= status_hold;
            end

            // A flag set in the cycle of its clearing write stays set
            if (flags_write) begin
                flags <= flags & ~write_data[1:0];
            end
            // The core answers every request that it has seen, in reset too
            if (answer_event && pending) begin
                pending <= 1'b0;
                if (answer_granted) begin
                    flags[1] <= 1'b1;
                end else begin
                    flags[0] <= 1'b1;
                end
            end
            if (pinv_write && !request_send) begin
                flags[0] <= 1'b1;
            end
            if (request_send) begin
                pending <= 1'b1;
            end
        end
    end

    always_ff @(posedge ring_clk) begin
        if (request_send) begin
            request_address <= write_address[8:0];
            request_data <= write_data;
        end
    end

    // RING ENDS OF THE CROSSINGS
    // Only the ring reset clears them. A core reset reaches the ring as sampled data, so
    // that no event toggles between ring_clk edges and an answer that the core has sent
    // before its reset still arrives. CTRL goes to the core on every write and again
    // whenever the core comes out of reset. The resend is left to a CTRL write in
    // progress, so the held word never changes twice within a frame.
    assign ctrl_write_coming = (bit_count >= 6'd12) & header[11] & (header[10:0] == 11'h001);
    assign ctrl_resend = core_up & ~ctrl_sent & ~ctrl_write_coming;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ctrl_toggle <= 1'b0;
            ctrl_sent <= 1'b0;
            request_toggle <= 1'b0;
            status_seen <= 1'b0;
            answer_seen <= 1'b0;
        end else begin
            ctrl_sent <= core_up & (ctrl_sent | ctrl_resend | ctrl_write);
            if (ctrl_write || ctrl_resend) begin
                ctrl_toggle <= ~ctrl_toggle;
            end
            if (request_send) begin
                request_toggle <= ~request_toggle;
            end
            status_seen <= status_synced;
            answer_seen <= answer_synced;
        end
    end

    // The word that the core loads has no reset, so a ring reset never changes it while
    // the core may be loading it
    always_ff @(posedge ring_clk) begin
        if (ctrl_write) begin
            ctrl_held <= write_data;
        end else if (ctrl_resend) begin
            ctrl_held <= ctrl;
        end
    end

    assign status_event = status_synced ^ status_seen;
    assign answer_event = answer_synced ^ answer_seen;

    eq_sync u_status_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (status_toggle),
        .q     (status_synced)
    );

    eq_sync u_answer_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (answer_toggle),
        .q     (answer_synced)
    );

    // Core reset seen as data, so a write frame during a core reset is refused. The pin's
    // own synchronizer catches a reset while ring_clk or clk is stopped.
    eq_sync u_core_pin_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (core_reset_ring_n),
        .q     (core_pin_up)
    );

    eq_sync u_core_reset_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (core_rst_n),
        .q     (core_reset_up)
    );

    assign core_up = core_pin_up & core_reset_up;

    // CORE ENDS OF THE CROSSINGS
    eq_sync u_ctrl_sync (
        .clk   (clk),
        .rst_n (crossing_rst_n),
        .d     (ctrl_toggle),
        .q     (ctrl_synced)
    );

    eq_sync u_request_sync (
        .clk   (clk),
        .rst_n (crossing_rst_n),
        .d     (request_toggle),
        .q     (request_synced)
    );

    assign ctrl_event = ctrl_synced ^ ctrl_seen;
    assign request_event = request_synced ^ request_seen;
    assign status_send = core_rst_n & (status_timer == 6'd0);

    // CTRL is loaded three cycles after its toggle, and not while a ring reset is seen. A
    // toggle that a ring reset changed can arrive two cycles ahead of the reset, with a
    // held word that the reset cut in its last write.
    assign ctrl_load = (ctrl_wait == 2'd1) & ~ring_reset_warn;

    // A core reset leaves the toggle's parity alone, so the copy stays at its reset value
    // until the ring sends CTRL again
    always_ff @(posedge clk or negedge crossing_rst_n) begin
        if (!crossing_rst_n) begin
            ctrl_seen <= 1'b0;
        end else begin
            ctrl_seen <= ctrl_synced;
        end
    end

    always_ff @(posedge clk or negedge core_cross_rst_n) begin
        if (!core_cross_rst_n) begin
            ctrl_wait <= 2'd0;
        end else begin
            if (ctrl_event) begin
                ctrl_wait <= 2'd3;
            end else if (ctrl_wait != 2'd0) begin
                ctrl_wait <= ctrl_wait - 2'd1;
            end
        end
    end

    // A request waits four cycles before it is decided. A request toggle that a ring reset
    // cleared can arrive a cycle ahead of the reset itself, and the wait lets the reset
    // cancel it. Admission waits for the decision. A core reset does not clear the request
    // logic: a request seen in reset is refused, and one decided before the reset is still
    // answered.
    assign reset_warn = core_reset_warn | ring_reset_warn;
    assign request_pending = request_wait != 3'd0;
    assign request_decide = request_wait == 3'd1;
    assign grant = ~ctrl_enable & ~estimator_slot & ~request_cancel & ~reset_warn & core_rst_n;

    always_ff @(posedge clk or negedge crossing_rst_n) begin
        if (!crossing_rst_n) begin
            request_seen <= 1'b0;
            request_wait <= 3'd0;
            request_cancel <= 1'b0;
            answer_toggle <= 1'b0;
            status_timer <= 6'd0;
            status_toggle <= 1'b0;
        end else begin
            request_seen <= request_synced;
            if (request_event) begin
                request_wait <= 3'd4;
                request_cancel <= 1'b0;
            end else if (request_pending) begin
                request_wait <= request_wait - 3'd1;
                if (reset_warn) begin
                    request_cancel <= 1'b1;
                end
            end
            if (request_decide) begin
                answer_toggle <= ~answer_toggle;
            end
            // Copies stay 64 cycles apart through a core reset, which only skips them
            status_timer <= status_timer + 6'd1;
            if (status_send) begin
                status_toggle <= ~status_toggle;
            end
        end
    end

    // Held for the ring with the answer toggle, so no reset
    always_ff @(posedge clk) begin
        if (request_decide) begin
            answer_granted <= grant;
        end
    end

    // The write enable has no asynchronous reset, so a granted write is always finished
    always_ff @(posedge clk) begin
        pinv_wr_en <= request_decide & grant;
    end

    // HELD WORDS IN THE CORE
    always_ff @(posedge clk_hold or negedge core_cross_rst_n) begin
        if (!core_cross_rst_n) begin
            ctrl_enable <= CTRL_RESET[0];
            ctrl_soft_shift <= CTRL_RESET[6:4];
        end else if (ctrl_load) begin
            ctrl_enable <= ctrl_held[0];
            ctrl_soft_shift <= ctrl_held[6:4];
        end
    end

    always_ff @(posedge clk_hold) begin
        if (request_event) begin
            pinv_wr_addr <= request_address;
            pinv_wr_data <= request_data;
        end
        if (status_send) begin
            status_hold <= {ctrl_enable, stat_busy, malformed, bursts_done};
        end
    end

    assign hold_enable = ctrl_load | request_event | status_send;
    // No admission from the copy that a ring reset is about to clear
    assign admit_ok = ctrl_enable & (ctrl_wait != 2'd1) & ~request_event & ~request_pending & ~ring_reset_warn;

    // CHECKS
    assert property (@(posedge clk) disable iff (!core_cross_rst_n) !(pinv_wr_en && estimator_slot));

endmodule
