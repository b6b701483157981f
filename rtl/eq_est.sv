// Least-squares channel estimator over the midamble with modulation decision and residuals.
module eq_est (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               est_start,
    input  logic [1:0]         est_buffer,
    input  logic [2:0]         est_tsc,
    output logic               bb_rd_en,
    output logic [1:0]         bb_rd_buffer,
    output logic [7:0]         bb_rd_addr,
    input  logic [31:0]        bb_rd_data,
    input  logic               pinv_close,      // core reset coming, no further reads
    output logic               pinv_rd_en,
    output logic [8:0]         pinv_rd_addr,
    input  logic [31:0]        pinv_rd_data,
    output logic               res_valid,
    output logic [4:0]         res_index,
    output logic [20:0]        res_i,
    output logic [20:0]        res_q,
    output logic               est_done,
    output logic               est_mod,
    output logic [6*18-1:0]    est_h_i,
    output logic [6*18-1:0]    est_h_q
);

    // Every step is tied to cycle_count, which is 0 in the cycle after est_start. The ring of
    // derotated samples turns once every 21 cycles without a hold, so the estimate and residual
    // passes must start on its grid (cycle 29 + 21j), and the read windows sit three cycles ahead.
    localparam int EQUATIONS = 21;
    localparam int TAPS = 6;
    localparam logic [7:0] FIRST_SAMPLE = 8'd66;

    // SCHEDULE
    localparam int DEROTATE_READ = 0;        // reads of samples 66 to 86
    localparam int DEROTATE_OPERAND = 3;
    localparam int DEROTATE_SUM = 6;
    localparam int DEROTATE_STORE = 8;
    localparam int ESTIMATE_READ = 26;       // 126 coefficient reads
    localparam int ESTIMATE_OPERAND = 29;
    localparam int ESTIMATE_SUM = 32;
    localparam int TAP_STORE = 54;           // plus 21k
    localparam int SQUARE_OPERAND = 160;
    localparam int SQUARE_SUM = 163;
    localparam int ENERGY_SUM = 169;
    localparam int COMPARE = 170;            // low halves, high halves, decision
    localparam int COPY = 173;               // 8PSK taps into the output chain
    localparam int RESIDUAL_READ = 193;
    localparam int RESIDUAL_PASS = 197;      // three passes of two taps
    localparam int DONE = 262;
    localparam int LAST = 262;

    // TABLES
    localparam logic [25:0] TRAINING [8] = '{
        26'b11101001000100001110100100,
        26'b11101101000111101110110100,
        26'b01110000100101110111000010,
        26'b01111000100010110111100010,
        26'b11010110000010011101011000,
        26'b01011100100000110101110010,
        26'b11111001010001101111100101,
        26'b00111101110100100011110111
    };

    localparam logic signed [15:0] COSINE [16] = '{
        16'sd16384, 16'sd15137, 16'sd11585, 16'sd6270, 16'sd0, -16'sd6270, -16'sd11585, -16'sd15137,
        -16'sd16384, -16'sd15137, -16'sd11585, -16'sd6270, 16'sd0, 16'sd6270, 16'sd11585, 16'sd15137
    };

    localparam logic signed [15:0] SINE [16] = '{
        16'sd0, 16'sd6270, 16'sd11585, 16'sd15137, 16'sd16384, 16'sd15137, 16'sd11585, 16'sd6270,
        16'sd0, -16'sd6270, -16'sd11585, -16'sd15137, -16'sd16384, -16'sd15137, -16'sd11585, -16'sd6270
    };

    // CONTROL
    logic       running;
    logic [8:0] cycle_count;
    logic [2:0] tsc;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            cycle_count <= 9'd0;
            tsc <= 3'd0;
            bb_rd_buffer <= 2'd0;
        end else if (est_start) begin
            running <= 1'b1;
            cycle_count <= 9'd0;
            tsc <= est_tsc;
            bb_rd_buffer <= est_buffer;
        end else if (running) begin
            running <= cycle_count != 9'(LAST);
            cycle_count <= cycle_count + 9'd1;
        end
    end

    function automatic logic in_window(input logic [8:0] count, input int first, input int length);
        in_window = count >= 9'(first) && count < 9'(first + length);
    endfunction

    // Step flags are registered from the next count, because most of them fan out to whole
    // register banks.
    logic [8:0] next_count;
    logic       next_running;
    logic       derotate_read;
    logic       estimate_read;
    logic       residual_window;
    logic       derotate_operand;
    logic       square_operand;
    logic       derotate_sum;
    logic       first_product;
    logic       energy_sum;
    logic       compare_low;
    logic       compare_high;
    logic       decide;
    logic       derotate_store;
    logic       residual_pass;
    logic       first_pass;
    logic       tap_store;
    logic       copy_window;
    logic       rotate_taps;
    logic       residual_out;
    logic       next_tap_store;
    logic       next_first_product;

    assign next_count = est_start ? 9'd0 : cycle_count + 9'd1;
    assign next_running = est_start || (running && cycle_count != 9'(LAST));

    always_comb begin
        next_tap_store = 1'b0;
        next_first_product = next_count == 9'(SQUARE_SUM);
        for (int k = 0; k < TAPS; k++) begin
            if (next_count == 9'(TAP_STORE + EQUATIONS * k)) begin
                next_tap_store = 1'b1;
            end
            if (next_count == 9'(ESTIMATE_SUM + EQUATIONS * k)) begin
                next_first_product = 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            derotate_read <= 1'b0;
            estimate_read <= 1'b0;
            residual_window <= 1'b0;
            derotate_operand <= 1'b0;
            square_operand <= 1'b0;
            derotate_sum <= 1'b0;
            first_product <= 1'b0;
            energy_sum <= 1'b0;
            compare_low <= 1'b0;
            compare_high <= 1'b0;
            decide <= 1'b0;
            derotate_store <= 1'b0;
            residual_pass <= 1'b0;
            first_pass <= 1'b0;
            tap_store <= 1'b0;
            copy_window <= 1'b0;
            rotate_taps <= 1'b0;
            residual_out <= 1'b0;
        end else begin
            derotate_read <= next_running && in_window(next_count, DEROTATE_READ, EQUATIONS);
            estimate_read <= next_running && in_window(next_count, ESTIMATE_READ, TAPS * EQUATIONS);
            residual_window <= next_running && in_window(next_count, RESIDUAL_READ, EQUATIONS);
            derotate_operand <= next_running && in_window(next_count, DEROTATE_OPERAND, EQUATIONS);
            square_operand <= next_running && in_window(next_count, SQUARE_OPERAND, TAPS);
            derotate_sum <= next_running && in_window(next_count, DEROTATE_SUM, EQUATIONS);
            first_product <= next_running && next_first_product;
            energy_sum <= next_running && next_count == 9'(ENERGY_SUM);
            compare_low <= next_running && next_count == 9'(COMPARE);
            compare_high <= next_running && next_count == 9'(COMPARE + 1);
            decide <= next_running && next_count == 9'(COMPARE + 2);
            derotate_store <= next_running && in_window(next_count, DEROTATE_STORE, EQUATIONS);
            residual_pass <= next_running && in_window(next_count, RESIDUAL_PASS, 3 * EQUATIONS);
            first_pass <= next_running && in_window(next_count, RESIDUAL_PASS, EQUATIONS);
            tap_store <= next_running && next_tap_store;
            copy_window <= next_running && in_window(next_count, COPY, TAPS);
            // squares turn the chains once, each residual pass moves them by one, and the end completes the turn
            rotate_taps <= next_running && (in_window(next_count, SQUARE_OPERAND, TAPS)
                || next_count == 9'(RESIDUAL_PASS + EQUATIONS - 1)
                || next_count == 9'(RESIDUAL_PASS + 2 * EQUATIONS - 1)
                || in_window(next_count, RESIDUAL_PASS + 3 * EQUATIONS - 1, 4));
            residual_out <= next_running && in_window(next_count, RESIDUAL_PASS + 2 * EQUATIONS, EQUATIONS);
        end
    end

    // READ REQUESTS
    logic [4:0] read_index;
    logic [6:0] coefficient_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_index <= 5'd0;
            coefficient_index <= 7'd0;
            bb_rd_en <= 1'b0;
            bb_rd_addr <= 8'd0;
        end else begin
            if (est_start || cycle_count == 9'(ESTIMATE_READ - 1) || cycle_count == 9'(RESIDUAL_READ - 1)
                || read_index == 5'(EQUATIONS - 1)) begin
                read_index <= 5'd0;
            end else begin
                read_index <= read_index + 5'd1;
            end
            if (cycle_count == 9'(ESTIMATE_READ - 1)) begin
                coefficient_index <= 7'd0;
            end else begin
                coefficient_index <= coefficient_index + 7'd1;
            end
            bb_rd_en <= derotate_read || estimate_read || (residual_window && !est_mod);
            bb_rd_addr <= FIRST_SAMPLE + 8'(read_index);
        end
    end

    // U_PINV PORT
    // No asynchronous reset here: the port is closed on an edge before the core resets
    always_ff @(posedge clk) begin
        pinv_rd_en <= estimate_read && !coefficient_index[0] && !pinv_close;
        pinv_rd_addr <= {tsc, coefficient_index[6:1]};
    end

    // address of the word now in bb_rd_data
    logic [7:0] address_delay1;
    logic [7:0] address_delay2;

    always_ff @(posedge clk) begin
        address_delay1 <= bb_rd_addr;
        address_delay2 <= address_delay1;
    end

    // DEROTATION BY PI/2
    logic signed [15:0] sample_i;
    logic signed [15:0] sample_q;
    logic signed [16:0] gmsk_i;
    logic signed [16:0] gmsk_q;

    assign sample_i = bb_rd_data[15:0];
    assign sample_q = bb_rd_data[31:16];

    always_comb begin
        case (address_delay2[1:0])
            2'd0: begin
                gmsk_i = 17'(sample_i);
                gmsk_q = 17'(sample_q);
            end
            2'd1: begin
                gmsk_i = 17'(sample_q);
                gmsk_q = -17'(sample_i);
            end
            2'd2: begin
                gmsk_i = -17'(sample_i);
                gmsk_q = -17'(sample_q);
            end
            default: begin
                gmsk_i = -17'(sample_q);
                gmsk_q = 17'(sample_i);
            end
        endcase
    end

    // MULTIPLIER OPERANDS
    logic        [3:0]  rotation_index;
    logic signed [15:0] coefficient;
    logic signed [15:0] operand_a [4];
    logic signed [16:0] operand_b [4];
    logic signed [32:0] product [4];
    logic signed [20:0] ring_i [EQUATIONS];
    logic signed [20:0] ring_q [EQUATIONS];
    logic signed [17:0] gmsk_tap_i [TAPS];
    logic signed [17:0] gmsk_tap_q [TAPS];
    logic signed [17:0] psk8_tap_i [TAPS];
    logic signed [17:0] psk8_tap_q [TAPS];
    logic signed [15:0] square_input [4];

    // rotation 3n mod 16
    assign rotation_index = 4'(address_delay2 + {address_delay2[6:0], 1'b0});
    // even coefficients in even estimate cycles
    assign coefficient = cycle_count[0] ^ 1'(ESTIMATE_OPERAND % 2) ? pinv_rd_data[31:16] : pinv_rd_data[15:0];
    assign square_input[0] = 16'(gmsk_tap_i[0] >>> 2);
    assign square_input[1] = 16'(gmsk_tap_q[0] >>> 2);
    assign square_input[2] = 16'(psk8_tap_i[0] >>> 2);
    assign square_input[3] = 16'(psk8_tap_q[0] >>> 2);

    always_ff @(posedge clk) begin
        if (derotate_operand) begin
            operand_a[0] <= COSINE[rotation_index];
            operand_a[1] <= SINE[rotation_index];
            operand_a[2] <= COSINE[rotation_index];
            operand_a[3] <= -SINE[rotation_index];
            operand_b[0] <= 17'(sample_i);
            operand_b[1] <= 17'(sample_q);
            operand_b[2] <= 17'(sample_q);
            operand_b[3] <= 17'(sample_i);
        end else if (square_operand) begin
            for (int lane = 0; lane < 4; lane++) begin
                operand_a[lane] <= square_input[lane];
                operand_b[lane] <= 17'(square_input[lane]);
            end
        end else begin
            for (int lane = 0; lane < 4; lane++) begin
                operand_a[lane] <= coefficient;
            end
            operand_b[0] <= gmsk_i;
            operand_b[1] <= gmsk_q;
            operand_b[2] <= ring_i[EQUATIONS-1][16:0];
            operand_b[3] <= ring_q[EQUATIONS-1][16:0];
        end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        eq_multiplier #(
            .A_WIDTH(16),
            .B_WIDTH(17),
            .PARTS(3)
        ) u_multiplier (
            .clk(clk),
            .enable(1'b1),
            .a(operand_a[lane]),
            .b(operand_b[lane]),
            .product(product[lane])
        );
    end

    // ACCUMULATORS
    // Lanes 0 and 2 also add the two rotation products of a sample and, at the end, the two
    // squared parts of each rotation's energy. The upper half of every accumulator adds one cycle
    // after the lower half, with the lower carry and delayed products and flags, so that each
    // stage has an 18-bit carry chain. A finished sum is read as the upper half with the lower
    // half of one cycle before (accumulator_sum).
    logic        [17:0] low_half [4];
    logic        [3:0]  low_carry;
    logic        [3:0]  low_delay [4];
    logic signed [17:0] high_half [4];
    logic signed [14:0] product_high [4];
    logic               first_product_delay;
    logic               derotate_sum_delay;
    logic               energy_sum_delay;
    logic        [17:0] low_base [4];
    logic        [17:0] low_addend [4];
    logic signed [17:0] high_base [4];
    logic signed [17:0] high_addend [4];
    logic signed [21:0] accumulator_sum [4];  // bits 35 to 14

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            low_addend[lane] = product[lane][17:0];
            low_base[lane] = first_product ? 18'd0 : low_half[lane];
            high_addend[lane] = 18'(product_high[lane]);
            high_base[lane] = first_product_delay ? 18'sd0 : high_half[lane];
        end
        if (derotate_sum) begin
            low_base[0] = product[1][17:0];
            low_base[2] = product[3][17:0];
        end
        if (derotate_sum_delay) begin
            high_base[0] = 18'(product_high[1]);
            high_base[2] = 18'(product_high[3]);
        end
        if (energy_sum) begin
            low_addend[0] = low_half[1];
            low_addend[2] = low_half[3];
        end
        if (energy_sum_delay) begin
            high_addend[0] = high_half[1];
            high_addend[2] = high_half[3];
        end
    end

    always_ff @(posedge clk) begin
        first_product_delay <= first_product;
        derotate_sum_delay <= derotate_sum;
        energy_sum_delay <= energy_sum;
        for (int lane = 0; lane < 4; lane++) begin
            {low_carry[lane], low_half[lane]} <= {1'b0, low_base[lane]} + {1'b0, low_addend[lane]};
            product_high[lane] <= product[lane][32:18];
            high_half[lane] <= high_base[lane] + high_addend[lane] + 18'(low_carry[lane]);
            low_delay[lane] <= low_half[lane][17:14];
        end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_sum
        assign accumulator_sum[lane] = {high_half[lane], low_delay[lane]};
    end

    // DECISION
    // Both energies are below 2^34, so the halves compare as unsigned numbers.
    logic energy_low_greater;
    logic energy_high_greater;
    logic energy_high_equal;

    always_ff @(posedge clk) begin
        if (compare_low) begin
            energy_low_greater <= low_half[2] > low_half[0];
        end
        if (compare_high) begin
            energy_high_greater <= high_half[2] > high_half[0];
            energy_high_equal <= high_half[2] == high_half[0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            est_mod <= 1'b0;
        end else if (decide) begin
            est_mod <= energy_high_greater || (energy_high_equal && energy_low_greater);
        end
    end

    // TAP CHAINS
    // Taps enter at the tail and leave at the head (index 0), so tap k sits at index k once all
    // six are stored. The GMSK chain holds the chosen taps and drives est_h_i and est_h_q.
    // sum shifted right by 16, limited to 18 bits
    function automatic logic signed [17:0] saturate(input logic signed [19:0] value);
        if (value[19:17] == 3'b000 || value[19:17] == 3'b111) begin
            saturate = value[17:0];
        end else begin
            saturate = value[19] ? 18'sh20000 : 18'sh1FFFF;
        end
    endfunction

    logic copy_taps;

    assign copy_taps = copy_window && est_mod;

    always_ff @(posedge clk) begin
        if (tap_store || rotate_taps || copy_taps) begin
            for (int k = 0; k < TAPS - 1; k++) begin
                gmsk_tap_i[k] <= gmsk_tap_i[k+1];
                gmsk_tap_q[k] <= gmsk_tap_q[k+1];
            end
            if (tap_store) begin
                gmsk_tap_i[TAPS-1] <= saturate(accumulator_sum[0][21:2]);
                gmsk_tap_q[TAPS-1] <= saturate(accumulator_sum[1][21:2]);
            end else if (copy_taps) begin
                gmsk_tap_i[TAPS-1] <= psk8_tap_i[0];
                gmsk_tap_q[TAPS-1] <= psk8_tap_q[0];
            end else begin
                gmsk_tap_i[TAPS-1] <= gmsk_tap_i[0];
                gmsk_tap_q[TAPS-1] <= gmsk_tap_q[0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (tap_store || square_operand || copy_taps) begin
            for (int k = 0; k < TAPS - 1; k++) begin
                psk8_tap_i[k] <= psk8_tap_i[k+1];
                psk8_tap_q[k] <= psk8_tap_q[k+1];
            end
            if (tap_store) begin
                psk8_tap_i[TAPS-1] <= saturate(accumulator_sum[2][21:2]);
                psk8_tap_q[TAPS-1] <= saturate(accumulator_sum[3][21:2]);
            end else begin
                psk8_tap_i[TAPS-1] <= psk8_tap_i[0];
                psk8_tap_q[TAPS-1] <= psk8_tap_q[0];
            end
        end
    end

    for (genvar k = 0; k < TAPS; k++) begin : g_tap
        assign est_h_i[18*k +: 18] = gmsk_tap_i[k];
        assign est_h_q[18*k +: 18] = gmsk_tap_q[k];
    end

    // RESIDUAL SYMBOLS
    // Pass p subtracts taps p and p + 3 with symbols 5 + i - p and 2 + i - p.
    logic [4:0] symbol_index;
    logic [1:0] symbol_pass;
    logic [4:0] symbol_position;
    logic       symbol_near;
    logic       symbol_far;

    assign symbol_position = symbol_index - 5'(symbol_pass);

    always_ff @(posedge clk) begin
        if (cycle_count == 9'(RESIDUAL_PASS - 2)) begin
            symbol_index <= 5'd0;
            symbol_pass <= 2'd0;
        end else if (symbol_index == 5'(EQUATIONS - 1)) begin
            symbol_index <= 5'd0;
            symbol_pass <= symbol_pass + 2'd1;
        end else begin
            symbol_index <= symbol_index + 5'd1;
        end
        symbol_near <= TRAINING[tsc][symbol_position + 5'd5];
        symbol_far <= TRAINING[tsc][symbol_position + 5'd2];
    end

    // DEROTATED SAMPLE RING AND RESIDUALS
    // The ring holds the 3pi/8 samples through the estimate, then the partial residuals.
    logic signed [20:0] source_i;
    logic signed [20:0] source_q;
    logic signed [20:0] near_i;
    logic signed [20:0] near_q;
    logic signed [20:0] far_i;
    logic signed [20:0] far_q;
    logic        [20:0] save_sum_i;
    logic        [20:0] save_sum_q;
    logic        [20:0] save_carry_i;
    logic        [20:0] save_carry_q;
    logic               far_increment;
    logic signed [20:0] residual_i;
    logic signed [20:0] residual_q;

    assign source_i = first_pass && !est_mod ? 21'(operand_b[0]) : ring_i[EQUATIONS-1];
    assign source_q = first_pass && !est_mod ? 21'(operand_b[1]) : ring_q[EQUATIONS-1];
    // Bit 1 is symbol -1, so its tap is added. A subtracted tap is inverted here, and its +1 goes
    // into the free low bit of the carry word and into the carry input of the final add.
    assign near_i = symbol_near ? 21'(gmsk_tap_i[0]) : ~21'(gmsk_tap_i[0]);
    assign near_q = symbol_near ? 21'(gmsk_tap_q[0]) : ~21'(gmsk_tap_q[0]);
    assign far_i = symbol_far ? 21'(gmsk_tap_i[3]) : ~21'(gmsk_tap_i[3]);
    assign far_q = symbol_far ? 21'(gmsk_tap_q[3]) : ~21'(gmsk_tap_q[3]);
    assign save_sum_i = source_i ^ near_i ^ far_i;
    assign save_sum_q = source_q ^ near_q ^ far_q;
    assign save_carry_i = {(source_i[19:0] & near_i[19:0]) | (far_i[19:0] & (source_i[19:0] | near_i[19:0])), ~symbol_near};
    assign save_carry_q = {(source_q[19:0] & near_q[19:0]) | (far_q[19:0] & (source_q[19:0] | near_q[19:0])), ~symbol_near};
    assign far_increment = !symbol_far;
    assign residual_i = save_sum_i + save_carry_i + 21'(far_increment);
    assign residual_q = save_sum_q + save_carry_q + 21'(far_increment);

    always_ff @(posedge clk) begin
        if (derotate_store) begin
            ring_i[0] <= accumulator_sum[0][20:0];
            ring_q[0] <= accumulator_sum[2][20:0];
        end else if (residual_pass) begin
            ring_i[0] <= residual_i;
            ring_q[0] <= residual_q;
        end else begin
            ring_i[0] <= ring_i[EQUATIONS-1];
            ring_q[0] <= ring_q[EQUATIONS-1];
        end
        for (int n = 1; n < EQUATIONS; n++) begin
            ring_i[n] <= ring_i[n-1];
            ring_q[n] <= ring_q[n-1];
        end
    end

    // RESIDUAL STREAM
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_index <= 5'd0;
            est_done <= 1'b0;
        end else begin
            res_valid <= residual_out;
            res_index <= res_valid ? res_index + 5'd1 : 5'd0;
            est_done <= running && cycle_count == 9'(DONE);
        end
    end

    assign res_i = ring_i[0];
    assign res_q = ring_q[0];

endmodule
