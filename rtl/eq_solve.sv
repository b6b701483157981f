// Fixed-point solver: GMSK whitening filter, prefilters and FIR taps for both directions.
module eq_solve (
    input  logic           clk,
    input  logic           rst_n,

    input  logic           res_valid,
    input  logic [4:0]     res_index,
    input  logic [20:0]    res_i,
    input  logic [20:0]    res_q,
    input  logic           est_done,
    input  logic           est_mod,
    input  logic [107:0]   est_h_i,
    input  logic [107:0]   est_h_q,

    input  logic           solve_start,
    input  logic           solve_commit,

    output logic           scratch_en,
    output logic           scratch_we,
    output logic [5:0]     scratch_addr,
    output logic [63:0]    scratch_wdata,
    input  logic [63:0]    scratch_rdata,

    output logic           sol_mod,
    output logic [3:0]     sol_shift,
    output logic [179:0]   sol_fir_i,
    output logic [179:0]   sol_fir_q,
    output logic [191:0]   sol_b_i,
    output logic [191:0]   sol_b_q
);

    // SCRATCH LAYOUT
    // Words 0 to 35 hold the LDL factors, word i(i+1)/2+j for row i and column j. The diagonal word
    // keeps the forward value in its low half and the scaled value in its high half.
    localparam logic [5:0] RESIDUAL_BASE = 6'd43;   // e[0..20], real low half, imaginary high half
    localparam logic [5:0] WHITEN_RHS = 6'd20;      // whitening right-hand side, 3 words
    localparam logic [5:0] WHITENED_BASE = 6'd23;   // whitened channel before normalization, 7 words
    localparam logic [5:0] REAL_BASE = 6'd36;       // real matrix, lower triangle, 10 words
    localparam logic [5:0] IMAG_BASE = 6'd46;       // imaginary matrix without diagonal, 12 words
    localparam logic [5:0] CHANNEL_BASE_PSK8 = 6'd58;
    localparam logic [5:0] CHANNEL_BASE_GMSK = 6'd57;

    // OPERAND SOURCES
    localparam logic [3:0] A_ZERO = 4'd0;
    localparam logic [3:0] A_K8192 = 4'd1;
    localparam logic [3:0] A_H0 = 4'd2;
    localparam logic [3:0] A_H1 = 4'd3;
    localparam logic [3:0] A_F0 = 4'd4;
    localparam logic [3:0] A_F1 = 4'd5;
    localparam logic [3:0] A_F2 = 4'd6;
    localparam logic [3:0] A_F3 = 4'd7;
    localparam logic [3:0] A_H0N = 4'd8;
    localparam logic [3:0] A_H1N = 4'd9;
    localparam logic [3:0] A_V = 4'd10;
    localparam logic [3:0] A_ER = 4'd11;
    localparam logic [3:0] A_EI = 4'd12;

    localparam logic [3:0] B_ONE = 4'd0;
    localparam logic [3:0] B_A = 4'd1;
    localparam logic [3:0] B_H1 = 4'd2;
    localparam logic [3:0] B_F0 = 4'd3;
    localparam logic [3:0] B_F1 = 4'd4;
    localparam logic [3:0] B_F2 = 4'd5;
    localparam logic [3:0] B_F3 = 4'd6;
    localparam logic [3:0] B_V = 4'd7;
    localparam logic [3:0] B_VRE = 4'd8;
    localparam logic [3:0] B_VIM = 4'd9;
    localparam logic [3:0] B_COS = 4'd10;
    localparam logic [3:0] B_SIN = 4'd11;
    localparam logic [3:0] B_INVH = 4'd12;
    localparam logic [3:0] B_INVL = 4'd13;

    // TERM SHIFTS AND ACCUMULATOR STARTS
    localparam logic [1:0] SH_NONE = 2'd0;
    localparam logic [1:0] SH_DOWN14 = 2'd1;
    localparam logic [1:0] SH_UP12 = 2'd2;

    localparam logic [2:0] I_ZERO = 3'd0;
    localparam logic [2:0] I_NOISE = 3'd1;
    localparam logic [2:0] I_ROUND13 = 3'd2;
    localparam logic [2:0] I_BIAS20 = 3'd3;
    localparam logic [2:0] I_BIAS23 = 3'd4;

    // RESULT VALUES
    localparam logic [4:0] VAL_RAW = 5'd0;
    localparam logic [4:0] VAL_X = 5'd1;
    localparam logic [4:0] VAL_NORM0 = 5'd2;
    localparam logic [4:0] VAL_NORM13 = 5'd3;
    localparam logic [4:0] VAL_NORM14 = 5'd4;
    localparam logic [4:0] VAL_SAT16 = 5'd5;
    localparam logic [4:0] VAL_SAT18 = 5'd6;
    localparam logic [4:0] VAL_SAT26 = 5'd7;
    localparam logic [4:0] VAL_COV = 5'd8;
    localparam logic [4:0] VAL_MAT = 5'd10;
    localparam logic [4:0] VAL_PIVOT = 5'd11;
    localparam logic [4:0] VAL_FACTOR = 5'd12;
    localparam logic [4:0] VAL_SCALED23 = 5'd13;
    localparam logic [4:0] VAL_SCALED17 = 5'd14;
    localparam logic [4:0] VAL_BRANCH = 5'd15;
    localparam logic [4:0] VAL_CHAN = 5'd16;
    localparam logic [4:0] VAL_NOISE = 5'd17;
    localparam logic [4:0] VAL_RESP = 5'd18;

    // RESULT DESTINATIONS
    localparam logic [1:0] W_NONE = 2'd0;
    localparam logic [1:0] W_SINGLE = 2'd1;
    localparam logic [1:0] W_PAIR = 2'd2;
    localparam logic [1:0] W_QUAD = 2'd3;

    localparam logic [1:0] VW_NONE = 2'd0;
    localparam logic [1:0] VW_FULL = 2'd1;
    localparam logic [1:0] VW_LOW = 2'd2;
    localparam logic [1:0] VW_HIGH = 2'd3;

    localparam logic [2:0] T_NONE = 3'd0;
    localparam logic [2:0] T_ABSOR = 3'd1;
    localparam logic [2:0] T_ENERGY = 3'd2;
    localparam logic [2:0] T_DIVIDER = 3'd3;
    localparam logic [2:0] T_NOISE = 3'd4;
    localparam logic [2:0] T_RESPONSE = 3'd5;
    localparam logic [2:0] T_FIR = 3'd6;

    // PHASES
    localparam logic [4:0] PH_IDLE = 5'd0;
    localparam logic [4:0] PH_ABS = 5'd1;
    localparam logic [4:0] PH_ANGLE = 5'd2;
    localparam logic [4:0] PH_NERR = 5'd3;
    localparam logic [4:0] PH_COV = 5'd4;
    localparam logic [4:0] PH_PIVOT = 5'd5;
    localparam logic [4:0] PH_ROW = 5'd6;
    localparam logic [4:0] PH_FWD = 5'd7;
    localparam logic [4:0] PH_FACT = 5'd8;
    localparam logic [4:0] PH_BACK = 5'd9;
    localparam logic [4:0] PH_SATV = 5'd10;
    localparam logic [4:0] PH_BRANCH = 5'd11;
    localparam logic [4:0] PH_WCHAN = 5'd12;
    localparam logic [4:0] PH_NOISE = 5'd13;
    localparam logic [4:0] PH_NSUM = 5'd14;
    localparam logic [4:0] PH_CHNORM = 5'd15;
    localparam logic [4:0] PH_MAT = 5'd16;
    localparam logic [4:0] PH_RESP = 5'd17;
    localparam logic [4:0] PH_FIR = 5'd18;

    localparam int ACC_WIDTH = 52;
    localparam int PIPE = 11;       // stage 0 is issue, stages 1 to 10 are in flight
    localparam int S_OPERAND = 3;
    localparam int S_LOW = 7;
    localparam int S_HIGH = 8;
    localparam int S_SCALE = 9;
    localparam int S_POST = 10;

    // FUNCTIONS
    function automatic logic [5:0] triangle(input logic [3:0] row);
        logic [5:0] value;
        case (row[2:0])
            3'd0: value = 6'd0;
            3'd1: value = 6'd1;
            3'd2: value = 6'd3;
            3'd3: value = 6'd6;
            3'd4: value = 6'd10;
            3'd5: value = 6'd15;
            3'd6: value = 6'd21;
            default: value = 6'd28;
        endcase
        return value;
    endfunction

    function automatic logic [3:0] field_a(input logic [1:0] number);
        return A_F0 + 4'(number);
    endfunction

    function automatic logic [3:0] field_b(input logic [1:0] number);
        return B_F0 + 4'(number);
    endfunction

    // regressor u_r of the covariance: u0 in F0, u1 in F3, u2 in F2, target in F1
    function automatic logic [1:0] regressor_field(input logic [3:0] number);
        logic [1:0] value;
        case (number[1:0])
            2'd0: value = 2'd0;
            2'd1: value = 2'd3;
            2'd2: value = 2'd2;
            default: value = 2'd1;
        endcase
        return value;
    endfunction

    // value shifted by select (bit n: right by n - 8, left by 8 - n), saturated to 16 bits
    function automatic logic signed [15:0] normalize(input logic signed [25:0] value, input logic [12:0] select);
        logic [15:0]        moved;
        logic [25:0]        differs;
        logic [15:0]        result;
        logic               fit;
        differs = value ^ {26{value[25]}};
        result = '0;
        fit = 1'b0;
        for (int n = 0; n < 13; n++) begin
            if (n >= 8) begin
                moved = 16'(value >>> (n - 8));
            end else begin
                moved = 16'(value <<< (8 - n));
            end
            // bits 25 down to 7 + n equal the sign
            if (select[n]) begin
                result = result | moved;
                fit = fit | ((differs & ~((26'd1 << (7 + n)) - 26'd1)) == '0);
            end
        end
        if (!fit) begin
            result = value[25] ? 16'h8000 : 16'h7FFF;
        end
        return result;
    endfunction

    function automatic logic fits(input logic signed [ACC_WIDTH-1:0] value, input int width);
        logic [ACC_WIDTH-1:0] upper;
        upper = value >>> (width - 1);
        return (upper == '0) || (upper == '1);
    endfunction

    // value of a given width, or its limit when it did not fit
    function automatic logic signed [31:0] bounded(input logic signed [ACC_WIDTH-1:0] value, input logic fit, input int width);
        logic signed [31:0] result;
        if (fit) begin
            result = 32'(value);
        end else if (value[ACC_WIDTH-1]) begin
            result = -(32'sd1 <<< (width - 1));
        end else begin
            result = (32'sd1 <<< (width - 1)) - 32'sd1;
        end
        return result;
    endfunction

    function automatic logic signed [15:0] cosine(input logic [2:0] angle);
        logic signed [15:0] value;
        case (angle)
            3'd0: value = 16'sd16384;
            3'd1: value = 16'sd15137;
            3'd2: value = 16'sd11585;
            3'd3: value = 16'sd6270;
            3'd4: value = 16'sd0;
            3'd5: value = -16'sd6270;
            3'd6: value = -16'sd11585;
            default: value = -16'sd15137;
        endcase
        return value;
    endfunction

    function automatic logic signed [15:0] sine(input logic [2:0] angle);
        logic signed [15:0] value;
        case (angle)
            3'd0: value = 16'sd0;
            3'd1: value = 16'sd6270;
            3'd2: value = 16'sd11585;
            3'd3: value = 16'sd15137;
            3'd4: value = 16'sd16384;
            3'd5: value = 16'sd15137;
            3'd6: value = 16'sd11585;
            default: value = 16'sd6270;
        endcase
        return value;
    endfunction

    // SEQUENCER STATE
    logic [4:0] phase;
    logic       modulation;     // 0 GMSK, 1 8PSK
    logic       direction;
    logic       whitening;      // LDL phases solve the whitening system
    logic [3:0] size;           // LDL order
    logic [4:0] count_i;
    logic [3:0] count_j;
    logic [4:0] term;
    logic       last_term;      // term equals count_j, in the LDL phases
    logic [2:0] count_p;
    logic [2:0] last_p;         // last channel index of the matrix entry
    logic [1:0] count_t;
    logic       count_c;

    // OPERATION AT ISSUE
    logic       op_valid;
    logic       op_read;
    logic [5:0] op_address;
    logic [3:0] op_a_source;
    logic [2:0] op_a_index;
    logic [3:0] op_b_source;
    logic [2:0] op_b_index;
    logic       op_capture;
    logic       op_negate;
    logic [1:0] op_shift;
    logic       op_first;
    logic       op_last;
    logic [2:0] op_init;
    logic [4:0] op_value;
    logic [1:0] op_write;
    logic [1:0] op_v_write;
    logic [2:0] op_target;
    logic [5:0] op_destination;
    logic [4:0] op_index;
    logic       op_drain;
    logic       op_inverse;
    logic       op_angle;       // cosine and sine of the reference angle

    // next sequencer state when the operation issues
    logic [4:0] next_phase;
    logic       next_direction;
    logic       next_whitening;
    logic [3:0] next_size;
    logic [4:0] next_i;
    logic [3:0] next_j;
    logic [4:0] next_term;
    logic       next_last_term;
    logic [2:0] next_p;
    logic [2:0] next_last_p;
    logic [1:0] next_t;
    logic       next_c;

    logic       issue;

    // LOOP BOUNDS
    logic [3:0] channel_last;   // last channel tap index
    logic [5:0] channel_base;
    assign channel_last = modulation ? 4'd5 : 4'd6;
    assign channel_base = modulation ? CHANNEL_BASE_PSK8 : CHANNEL_BASE_GMSK;

    // matrix entry (count_i, count_j), chain count_c: range of the channel index p
    function automatic logic [2:0] matrix_first_p(input logic [4:0] row, input logic [3:0] column, input logic side);
        logic [2:0] high;
        high = (row[2:0] > column[2:0]) ? row[2:0] : column[2:0];
        return side ? 3'd3 - high : 3'd0;
    endfunction

    function automatic logic [2:0] matrix_last_p(input logic [4:0] row, input logic [3:0] column, input logic side,
                                                  input logic [3:0] last_tap);
        logic [2:0] high;
        logic [2:0] low;
        high = (row[2:0] > column[2:0]) ? row[2:0] : column[2:0];
        low = (row[2:0] > column[2:0]) ? column[2:0] : row[2:0];
        return side ? last_tap[2:0] - (high - low) : low;
    endfunction

    // response r uses filter taps 0 to this index, or none when negative
    function automatic logic signed [4:0] response_last(input logic [4:0] r, input logic side, input logic [3:0] last_tap);
        logic signed [4:0] limit;
        limit = side ? 5'sd3 - $signed(r) : $signed({1'b0, last_tap}) - $signed(r);
        return (limit > 5'sd3) ? 5'sd3 : limit;
    endfunction

    // OPERATION GENERATOR
    always_comb begin
        logic [3:0] k;
        logic [3:0] row;
        logic [2:0] lag;
        logic [2:0] position;
        logic       gmsk_tap_valid0;
        logic       gmsk_tap_valid1;
        logic signed [4:0] current;
        logic signed [4:0] previous;
        logic signed [4:0] limit;
        logic [3:0] init_row;
        logic [3:0] init_column;
        logic [3:0] next_row;
        logic [3:0] next_column;
        logic       next_chain;
        logic       chain_end;
        logic       negative_sign;

        op_valid = 1'b0;
        op_read = 1'b0;
        op_address = '0;
        op_a_source = A_ZERO;
        op_a_index = '0;
        op_b_source = B_ONE;
        op_b_index = '0;
        op_capture = 1'b0;
        op_negate = 1'b0;
        op_shift = SH_NONE;
        op_first = 1'b1;
        op_last = 1'b1;
        op_init = I_ZERO;
        op_value = VAL_RAW;
        op_write = W_NONE;
        op_v_write = VW_NONE;
        op_target = T_NONE;
        op_destination = '0;
        op_index = '0;
        op_drain = 1'b0;
        op_inverse = 1'b0;
        op_angle = 1'b0;

        next_phase = phase;
        next_direction = direction;
        next_whitening = whitening;
        next_size = size;
        next_i = count_i;
        next_j = count_j;
        next_term = term;
        next_last_term = last_term;
        next_p = count_p;
        next_last_p = last_p;
        next_t = count_t;
        next_c = count_c;

        k = 4'(term - 5'd1);
        row = '0;
        lag = '0;
        position = '0;
        gmsk_tap_valid0 = 1'b0;
        gmsk_tap_valid1 = 1'b0;
        current = '0;
        previous = '0;
        limit = '0;
        init_row = '0;
        init_column = '0;
        next_row = '0;
        next_column = '0;
        next_chain = 1'b0;
        chain_end = 1'b0;
        negative_sign = 1'b0;

        // LDL MATRIX AND RIGHT-HAND SIDE SOURCES
        if (phase == PH_PIVOT) begin
            init_row = count_j;
        end else begin
            init_row = count_i[3:0];
        end
        init_column = count_j;

        case (phase)
            // shift of the estimated taps
            PH_ABS: begin
                op_valid = 1'b1;
                op_a_source = count_t[0] ? A_EI : A_ER;
                op_a_index = count_i[2:0];
                op_target = T_ABSOR;
                op_index = {4'd0, (count_i == 5'd0) && !count_t[0]};
                next_t = {1'b0, ~count_t[0]};
                if (count_t[0]) begin
                    next_i = count_i + 5'd1;
                    if (count_i == 5'd5) begin
                        next_i = '0;
                        next_phase = modulation ? PH_NSUM : PH_ANGLE;
                    end
                end
            end

            // reference angle: six rotated taps, then their energy
            PH_ANGLE: begin
                op_valid = 1'b1;
                if (!count_c) begin
                    op_a_source = count_t[0] ? A_EI : A_ER;
                    op_a_index = count_i[2:0];
                    op_b_source = count_t[0] ? B_SIN : B_COS;
                    op_b_index = count_j[2:0];
                    op_first = !count_t[0];
                    op_last = count_t[0];
                    op_value = VAL_X;
                    op_v_write = VW_FULL;
                    op_index = {2'd0, count_i[2:0]};
                    next_t = {1'b0, ~count_t[0]};
                    if (count_t[0]) begin
                        next_i = count_i + 5'd1;
                        if (count_i == 5'd5) begin
                            next_i = '0;
                            next_c = 1'b1;
                        end
                    end
                end else begin
                    op_a_source = A_V;
                    op_a_index = count_i[2:0];
                    op_b_source = B_A;
                    op_first = (count_i == 5'd0);
                    op_last = (count_i == 5'd5);
                    op_target = T_ENERGY;
                    op_index = {2'd0, count_j[2:0]};
                    next_i = count_i + 5'd1;
                    if (count_i == 5'd5) begin
                        next_i = '0;
                        next_c = 1'b0;
                        next_j = count_j + 4'd1;
                        if (count_j == 4'd7) begin
                            next_j = '0;
                            next_phase = PH_NERR;
                        end
                    end
                end
            end

            // rotated residuals, normalized, packed with their predecessor
            PH_NERR: begin
                op_valid = 1'b1;
                op_read = 1'b1;
                op_address = RESIDUAL_BASE + 6'(count_i);
                op_angle = 1'b1;
                op_first = !count_t[0];
                op_last = count_t[0];
                op_value = VAL_NORM14;
                case (count_t)
                    2'd0: begin
                        op_a_source = A_H0;
                        op_b_source = B_COS;
                        op_drain = (count_i == 5'd0);
                    end
                    2'd1: begin
                        op_a_source = A_H1;
                        op_b_source = B_SIN;
                    end
                    2'd2: begin
                        op_a_source = A_H1;
                        op_b_source = B_COS;
                    end
                    default: begin
                        op_a_source = A_H0;
                        op_b_source = B_SIN;
                        op_negate = 1'b1;
                        op_write = (count_i != 5'd0) ? W_QUAD : W_NONE;
                        op_destination = 6'(count_i) - 6'd1;
                    end
                endcase
                next_t = count_t + 2'd1;
                if (count_t == 2'd3) begin
                    next_i = count_i + 5'd1;
                    if (count_i == 5'd20) begin
                        next_i = '0;
                        next_j = '0;
                        next_term = '0;
                        next_phase = PH_COV;
                    end
                end
            end

            // covariance of the regressors, then the right-hand side (count_j = 3)
            PH_COV: begin
                op_valid = 1'b1;
                op_read = 1'b1;
                op_address = 6'(term);
                op_a_source = field_a(regressor_field(count_i[3:0]));
                op_b_source = field_b(regressor_field(count_j));
                op_first = (op_address == 6'd0);
                op_last = (op_address == 6'd19);
                // A diagonal starts at 2^23, which adds the pivot floor of 4096 after the shift by 11. A sum
                // of squares cannot fall below it, so only the upper saturation remains.
                op_init = (count_i[3:0] == count_j) ? I_BIAS23 : I_ZERO;
                op_value = VAL_COV;
                op_write = W_SINGLE;
                op_destination = (count_j == 4'd3) ? WHITEN_RHS + 6'(count_i) : REAL_BASE + triangle(count_i[3:0]) + 6'(count_j);
                next_term = term + 5'd1;
                next_last_term = 1'b1;
                if (op_last) begin
                    next_term = '0;
                    if (count_j < 4'(count_i)) begin
                        next_j = count_j + 4'd1;
                    end else if (count_j == 4'(count_i)) begin
                        next_j = 4'd3;
                    end else begin
                        next_j = '0;
                        next_i = count_i + 5'd1;
                        if (count_i == 5'd2) begin
                            next_i = '0;
                            next_phase = PH_PIVOT;
                            next_whitening = 1'b1;
                            next_size = 4'd3;
                        end
                    end
                end
            end

            // LDL column j: pivot, lower rows, forward value, factors
            PH_PIVOT, PH_ROW: begin
                op_valid = 1'b1;
                row = (phase == PH_PIVOT) ? count_j : count_i[3:0];
                op_first = (term == 5'd0);
                op_last = last_term;
                if (term != 5'd0) begin
                    op_read = 1'b1;
                    op_address = triangle(row) + 6'(k);
                    op_a_source = A_H0;
                    op_negate = 1'b1;
                    op_shift = SH_DOWN14;
                    if (phase == PH_PIVOT) begin
                        op_b_source = B_H1;
                        op_b_index = k[2:0];
                        op_capture = 1'b1;
                    end else begin
                        op_b_source = B_V;
                        op_b_index = k[2:0];
                    end
                end
                if (phase == PH_PIVOT) begin
                    op_value = VAL_PIVOT;
                    op_target = T_DIVIDER;
                end else begin
                    op_value = VAL_SAT26;
                    op_write = W_SINGLE;
                    op_destination = triangle(row) + 6'(count_j);
                end
                // The end of the term loop is decoded one operation ahead, so that the term counter does
                // not wait for a compare with the widely loaded column counter. The phases that lead into
                // PH_PIVOT set the flag for the zero term they leave.
                next_term = term + 5'd1;
                next_last_term = (term + 5'd1 == 5'(count_j));
                if (op_last) begin
                    next_term = '0;
                    next_last_term = (count_j == 4'd0);
                    if (phase == PH_PIVOT && count_j != size - 4'd1) begin
                        next_phase = PH_ROW;
                        next_i = 5'(count_j) + 5'd1;
                    end else if (phase == PH_ROW && count_i != 5'(size) - 5'd1) begin
                        next_i = count_i + 5'd1;
                    end else begin
                        next_phase = PH_FWD;
                    end
                end
            end

            PH_FWD: begin
                op_valid = 1'b1;
                op_first = (term == 5'd0);
                op_last = last_term;
                if (term != 5'd0) begin
                    op_read = 1'b1;
                    op_address = triangle(k) + 6'(k);
                    op_a_source = A_H0;
                    op_b_source = B_V;
                    op_b_index = k[2:0];
                    op_negate = 1'b1;
                    op_shift = SH_DOWN14;
                end
                op_value = VAL_SAT26;
                op_write = W_SINGLE;
                op_destination = triangle(count_j) + 6'(count_j);
                next_term = term + 5'd1;
                next_last_term = (term + 5'd1 == 5'(count_j));
                if (op_last) begin
                    next_term = '0;
                    next_last_term = (count_j == 4'd0);
                    next_phase = PH_FACT;
                    next_i = 5'(count_j) + 5'd1;
                    next_t = '0;
                end
            end

            PH_FACT: begin
                op_valid = 1'b1;
                op_inverse = 1'b1;
                row = (count_i == 5'(size)) ? count_j : count_i[3:0];
                op_read = 1'b1;
                op_address = triangle(row) + 6'(count_j);
                op_a_source = A_H0;
                op_b_source = count_t[0] ? B_INVL : B_INVH;
                op_shift = count_t[0] ? SH_NONE : SH_UP12;
                op_first = !count_t[0];
                op_last = count_t[0];
                if (count_i == 5'(size)) begin
                    op_value = whitening ? VAL_SCALED23 : VAL_SCALED17;
                end else begin
                    op_value = VAL_FACTOR;
                end
                op_write = W_PAIR;
                op_destination = op_address;
                next_t = {1'b0, ~count_t[0]};
                next_last_term = 1'b0;
                if (count_t[0]) begin
                    next_i = count_i + 5'd1;
                    if (count_i == 5'(size)) begin
                        if (count_j == size - 4'd1) begin
                            next_phase = PH_BACK;
                            next_i = 5'(size) - 5'd1;
                            next_j = '0;
                        end else begin
                            next_phase = PH_PIVOT;
                            next_j = count_j + 4'd1;
                        end
                    end
                end
            end

            // back substitution, from the last row up
            PH_BACK: begin
                op_valid = 1'b1;
                op_first = (term == 5'd0);
                op_last = (term == 5'(size) - 5'd1 - count_i);
                op_read = 1'b1;
                if (term == 5'd0) begin
                    op_address = triangle(count_i[3:0]) + 6'(count_i);
                    op_a_source = A_H1;
                end else begin
                    row = size - term[3:0];
                    op_address = triangle(row) + 6'(count_i);
                    op_a_source = A_V;
                    op_a_index = row[2:0];
                    op_b_source = B_H1;
                    op_negate = 1'b1;
                    op_shift = SH_DOWN14;
                end
                op_value = VAL_SAT26;
                op_v_write = VW_FULL;
                op_index = count_i;
                next_term = term + 5'd1;
                if (op_last) begin
                    next_term = '0;
                    next_i = count_i - 5'd1;
                    if (count_i == 5'd0) begin
                        next_i = '0;
                        next_phase = PH_SATV;
                    end
                end
            end

            PH_SATV: begin
                op_valid = 1'b1;
                op_a_source = A_V;
                op_a_index = count_i[2:0];
                op_value = whitening ? VAL_SAT16 : VAL_SAT18;
                op_v_write = VW_FULL;
                op_index = count_i;
                next_i = count_i + 5'd1;
                if (count_i == 5'(size) - 5'd1) begin
                    next_i = '0;
                    next_t = '0;
                    next_c = 1'b0;
                    next_p = '0;
                    next_phase = whitening ? PH_BRANCH : PH_RESP;
                end
            end

            // branch weights into V4 to V7
            PH_BRANCH: begin
                op_valid = 1'b1;
                op_first = !count_t[0];
                op_last = count_t[0];
                op_angle = 1'b1;
                if (count_i[1] == 1'b0) begin
                    op_a_source = count_t[0] ? A_V : A_K8192;
                end else begin
                    op_a_source = A_V;
                    op_a_index = count_t[0] ? 3'd2 : 3'd1;
                end
                op_b_source = (count_i[0] ^ count_t[0]) ? B_SIN : B_COS;
                op_negate = count_t[0] && !count_i[0];
                op_value = VAL_BRANCH;
                op_v_write = VW_FULL;
                op_index = 5'd4 + count_i;
                next_t = {1'b0, ~count_t[0]};
                if (count_t[0]) begin
                    next_i = count_i + 5'd1;
                    if (count_i == 5'd3) begin
                        next_i = '0;
                        next_t = '0;
                        next_phase = PH_WCHAN;
                    end
                end
            end

            // whitened channel taps
            PH_WCHAN: begin
                op_valid = 1'b1;
                op_a_source = count_t[0] ? A_EI : A_ER;
                op_a_index = count_t[1] ? 3'(count_i - 5'd1) : count_i[2:0];
                op_b_source = B_V;
                op_b_index = 3'd4 + 3'(count_t);
                op_first = (count_t == 2'd0) || (count_i == 5'd6 && count_t == 2'd2);
                op_last = (count_t == 2'd3) || (count_i == 5'd0 && count_t == 2'd1);
                op_value = VAL_CHAN;
                op_write = W_SINGLE;
                op_destination = WHITENED_BASE + 6'(count_i);
                op_target = T_ABSOR;
                op_index = {4'd0, count_i == 5'd0};
                next_t = count_t + 2'd1;
                if (op_last) begin
                    next_i = count_i + 5'd1;
                    next_t = (count_i == 5'd5) ? 2'd2 : 2'd0;
                    if (count_i == 5'd6) begin
                        next_i = 5'd1;
                        next_t = '0;
                        next_phase = PH_NOISE;
                    end
                end
            end

            // whitened residuals, normalized
            PH_NOISE: begin
                op_valid = 1'b1;
                op_read = 1'b1;
                op_address = RESIDUAL_BASE + 6'(count_i) - (count_t[1] ? 6'd1 : 6'd0);
                op_a_source = count_t[0] ? A_H1 : A_H0;
                op_b_source = B_V;
                op_b_index = 3'd4 + 3'(count_t);
                op_first = (count_t == 2'd0);
                op_last = (count_t == 2'd3);
                op_drain = (count_i == 5'd1) && (count_t == 2'd0);
                op_value = VAL_NORM13;
                op_write = W_SINGLE;
                op_destination = 6'(count_i) - 6'd1;
                next_t = count_t + 2'd1;
                if (count_t == 2'd3) begin
                    next_i = count_i + 5'd1;
                    if (count_i == 5'd20) begin
                        next_i = '0;
                        next_phase = PH_NSUM;
                    end
                end
            end

            // noise power
            PH_NSUM: begin
                op_valid = 1'b1;
                op_read = 1'b1;
                op_b_source = B_A;
                op_init = I_BIAS20;
                op_value = VAL_NOISE;
                op_target = T_NOISE;
                if (modulation) begin
                    op_address = RESIDUAL_BASE + 6'(count_i);
                    op_a_source = count_t[0] ? A_H1N : A_H0N;
                    op_first = (count_i == 5'd0) && !count_t[0];
                    op_last = (count_i == 5'd20) && count_t[0];
                    op_drain = op_first;
                    next_t = {1'b0, ~count_t[0]};
                    if (count_t[0]) begin
                        next_i = count_i + 5'd1;
                    end
                end else begin
                    op_address = 6'(count_i);
                    op_a_source = A_H0;
                    op_first = (count_i == 5'd0);
                    op_last = (count_i == 5'd19);
                    next_i = count_i + 5'd1;
                end
                if (op_last) begin
                    next_i = '0;
                    next_t = '0;
                    next_phase = PH_CHNORM;
                end
            end

            // normalized channel words and, for 8PSK, the channel in V
            PH_CHNORM: begin
                op_valid = 1'b1;
                op_value = VAL_NORM0;
                if (modulation) begin
                    op_a_source = count_t[0] ? A_EI : A_ER;
                    op_a_index = count_i[2:0];
                    op_v_write = count_t[0] ? VW_HIGH : VW_LOW;
                    op_index = count_i;
                    op_write = count_t[0] ? W_QUAD : W_NONE;
                    op_destination = CHANNEL_BASE_PSK8 + 6'(count_i);
                    next_t = {1'b0, ~count_t[0]};
                    if (count_t[0]) begin
                        next_i = count_i + 5'd1;
                    end
                    chain_end = (count_i == 5'd5) && count_t[0];
                end else begin
                    op_read = (count_i < 5'd7);
                    op_address = WHITENED_BASE + 6'(count_i);
                    op_a_source = (count_i < 5'd7) ? A_H0 : A_ZERO;
                    op_write = (count_i >= 5'd3) ? W_QUAD : W_NONE;
                    op_destination = CHANNEL_BASE_GMSK + 6'(count_i) - 6'd3;
                    next_i = count_i + 5'd1;
                    chain_end = (count_i == 5'd9);
                end
                if (chain_end) begin
                    next_i = '0;
                    next_j = '0;
                    next_c = 1'b0;
                    next_t = '0;
                    next_p = matrix_first_p(5'd0, 4'd0, direction);
                    next_last_p = matrix_last_p(5'd0, 4'd0, direction, channel_last);
                    next_phase = PH_MAT;
                end
            end

            // prefilter normal equations: real lower triangle, then imaginary entries for 8PSK
            PH_MAT: begin
                op_valid = 1'b1;
                // term is not used here and starts the LDL phases at zero, so it is cleared throughout
                next_term = '0;
                next_last_term = 1'b1;
                op_read = 1'b1;
                op_address = channel_base + 6'(count_p);
                lag = (count_i[2:0] > count_j[2:0]) ? count_i[2:0] - count_j[2:0] : count_j[2:0] - count_i[2:0];
                op_first = (count_p == matrix_first_p(count_i, count_j, direction)) && (count_t == 2'd0);
                // The entry's last p is set up with the entry, to keep its subtractions off the paths from
                // the counters to the sequencer registers
                chain_end = (count_p == last_p);
                op_last = chain_end && (count_t[0] || !modulation);
                op_drain = op_first && (count_i == 5'd0) && (count_j == 4'd0) && !count_c;
                op_b_index = count_p + lag;
                negative_sign = !((count_i[2:0] > count_j[2:0]) ^ direction);
                if (!modulation) begin
                    op_a_source = A_F3;
                    op_b_source = field_b(2'd3 - lag[1:0]);
                end else if (!count_c) begin
                    op_a_source = count_t[0] ? A_F0 : A_F1;
                    op_b_source = count_t[0] ? B_VIM : B_VRE;
                end else begin
                    op_a_source = count_t[0] ? A_F1 : A_F0;
                    op_b_source = count_t[0] ? B_VIM : B_VRE;
                    op_negate = count_t[0] ? !negative_sign : negative_sign;
                end
                op_init = (!count_c && count_i[3:0] == count_j) ? I_NOISE : I_ZERO;
                op_value = VAL_MAT;
                op_write = W_SINGLE;
                if (!count_c) begin
                    op_destination = REAL_BASE + triangle(count_i[3:0]) + 6'(count_j);
                end else begin
                    op_destination = IMAG_BASE + 6'd3 * 6'(count_i) + 6'(count_j) - ((count_j < 4'(count_i)) ? 6'd0 : 6'd1);
                end
                next_t = {1'b0, modulation && !count_t[0]};
                if (!modulation || count_t[0]) begin
                    next_p = count_p + 3'd1;
                end
                if (op_last) begin
                    next_row = count_i[3:0];
                    next_column = count_j;
                    next_chain = 1'b0;
                    // The range of p for either next entry is made beside the choice of entry, not after it
                    if (modulation && !count_c && count_i[3:0] != count_j) begin
                        next_chain = 1'b1;
                        next_p = matrix_first_p(count_i, count_j, direction);
                    end else begin
                        if ((modulation && count_j == 4'd3) || (!modulation && count_j == count_i[3:0])) begin
                            next_row = count_i[3:0] + 4'd1;
                            next_column = '0;
                            next_p = matrix_first_p(count_i + 5'd1, 4'd0, direction);
                            next_last_p = matrix_last_p(count_i + 5'd1, 4'd0, direction, channel_last);
                        end else begin
                            next_column = count_j + 4'd1;
                            next_p = matrix_first_p(count_i, count_j + 4'd1, direction);
                            next_last_p = matrix_last_p(count_i, count_j + 4'd1, direction, channel_last);
                        end
                        next_chain = modulation && (next_column > next_row);
                    end
                    next_i = 5'(next_row);
                    next_j = next_column;
                    next_c = next_chain;
                    // entry (3, 3) is the last one for either modulation
                    if (count_i[3:0] == 4'd3 && count_j == 4'd3) begin
                        next_i = '0;
                        next_j = '0;
                        next_c = 1'b0;
                        next_phase = PH_PIVOT;
                        next_whitening = 1'b0;
                        next_size = modulation ? 4'd8 : 4'd4;
                    end
                end
            end

            // response b of the filtered channel
            PH_RESP: begin
                op_valid = 1'b1;
                limit = response_last(count_i, direction, channel_last);
                position = direction ? 3'(3'd3 - 3'(count_i) - count_p) : 3'(3'(count_i) + count_p);
                op_first = (count_p == 3'd0) && (count_t == 2'd0);
                chain_end = (limit < 0) || (!modulation && count_c) || ($signed({2'b00, count_p}) == limit);
                op_last = chain_end && (count_t[0] || !modulation || limit < 0);
                if (!(limit < 0) && !(!modulation && count_c)) begin
                    op_read = 1'b1;
                    op_address = channel_base + 6'(position);
                    op_b_source = B_V;
                    op_b_index = count_p + (count_t[0] ? 3'd4 : 3'd0);
                    if (!modulation) begin
                        op_a_source = A_F3;
                    end else begin
                        op_a_source = (count_t[0] ^ count_c) ? A_F0 : A_F1;
                        op_negate = count_t[0] && !count_c;
                    end
                end
                op_value = VAL_RESP;
                op_target = T_RESPONSE;
                op_index = 5'(({4'd0, direction} * 5'd6 + count_i) * 5'd2) + 5'(count_c);
                next_t = {1'b0, modulation && !count_t[0] && !op_last};
                if (!modulation || count_t[0]) begin
                    next_p = count_p + 3'd1;
                end
                if (op_last) begin
                    next_p = '0;
                    next_t = '0;
                    next_c = ~count_c;
                    if (count_c) begin
                        next_i = count_i + 5'd1;
                        if (count_i == 5'd5) begin
                            next_i = '0;
                            next_j = '0;
                            next_c = 1'b0;
                            next_phase = PH_FIR;
                        end
                    end
                end
            end

            // combined FIR taps
            PH_FIR: begin
                op_valid = 1'b1;
                op_target = T_FIR;
                op_index = 5'(({4'd0, direction} * 5'd5 + 5'(count_j)) * 5'd2) + 5'(count_c);
                if (modulation) begin
                    current = direction ? 5'sd4 - $signed({1'b0, count_j}) : $signed({1'b0, count_j}) - 5'sd1;
                    if (current >= 0 && current <= 3) begin
                        op_a_source = A_V;
                        op_a_index = 3'(current) + (count_c ? 3'd4 : 3'd0);
                    end
                    op_value = VAL_SAT18;
                    chain_end = 1'b1;
                end else begin
                    current = direction ? 5'sd4 - $signed({1'b0, count_j}) : $signed({1'b0, count_j}) - 5'sd1;
                    previous = current + (direction ? -5'sd1 : 5'sd1);
                    gmsk_tap_valid0 = (current >= 0) && (current <= 3);
                    gmsk_tap_valid1 = (previous >= 0) && (previous <= 3);
                    op_a_source = A_V;
                    op_b_source = B_V;
                    if (count_t[0] || !gmsk_tap_valid0) begin
                        op_a_index = 3'(previous);
                        op_b_index = 3'd6 + 3'(count_c);
                    end else begin
                        op_a_index = 3'(current);
                        op_b_index = 3'd4 + 3'(count_c);
                    end
                    op_negate = count_c;
                    op_init = count_c ? I_ROUND13 : I_ZERO;
                    op_first = !count_t[0];
                    op_last = count_t[0] || !gmsk_tap_valid0 || !gmsk_tap_valid1;
                    op_value = VAL_CHAN;
                    chain_end = op_last;
                    next_t = {1'b0, !op_last};
                end
                if (chain_end) begin
                    next_t = '0;
                    next_c = ~count_c;
                    if (count_c) begin
                        next_j = count_j + 4'd1;
                        if (count_j == 4'd4) begin
                            next_j = '0;
                            next_c = 1'b0;
                            if (direction) begin
                                next_phase = PH_IDLE;
                            end else begin
                                next_direction = 1'b1;
                                next_i = '0;
                                next_p = matrix_first_p(5'd0, 4'd0, 1'b1);
                                next_last_p = matrix_last_p(5'd0, 4'd0, 1'b1, channel_last);
                                next_phase = modulation ? PH_CHNORM : PH_MAT;
                            end
                        end
                    end
                end
            end

            default: begin
                op_valid = 1'b0;
            end
        endcase

        // LDL initial values
        if ((phase == PH_PIVOT || phase == PH_ROW) && term == 5'd0) begin
            op_a_source = A_H0;
            op_read = 1'b1;
            if (whitening || !modulation || init_row < 4'd4) begin
                op_address = REAL_BASE + triangle(init_row) + 6'(init_column);
            end else if (init_column >= 4'd4) begin
                op_address = REAL_BASE + triangle(init_row - 4'd4) + 6'(init_column - 4'd4);
            end else if (init_row - 4'd4 == init_column) begin
                op_read = 1'b0;
                op_a_source = A_ZERO;
            end else begin
                op_address = IMAG_BASE + 6'd3 * 6'(init_row - 4'd4) + 6'(init_column)
                             - ((init_column < init_row - 4'd4) ? 6'd0 : 6'd1);
            end
        end
        if (phase == PH_FWD && term == 5'd0) begin
            op_read = 1'b1;
            if (whitening) begin
                op_address = WHITEN_RHS + 6'(count_j);
                op_a_source = A_H0;
                op_negate = 1'b1;
            end else if (!modulation) begin
                op_address = CHANNEL_BASE_GMSK + (direction ? 6'd3 - 6'(count_j) : 6'(count_j));
                op_a_source = A_F3;
            end else begin
                op_address = CHANNEL_BASE_PSK8 + (direction ? 6'd3 - 6'(count_j[1:0]) : 6'(count_j[1:0]));
                op_a_source = count_j[2] ? A_F0 : A_F1;
                op_negate = count_j[2];
            end
        end
    end

    // HELD OPERATION
    // The generator works one operation ahead. The held operation is the one offered for issue, and the
    // sequencer state already describes the operation after it, so no issue decision reaches the generator.
    logic       held_valid;
    logic       held_read;
    logic [5:0] held_address;
    logic [3:0] held_a_source;
    logic [2:0] held_a_index;
    logic [3:0] held_b_source;
    logic [2:0] held_b_index;
    logic       held_capture;
    logic       held_negate;
    logic [1:0] held_shift;
    logic       held_first;
    logic       held_last;
    logic [2:0] held_init;
    logic [4:0] held_value;
    logic [1:0] held_write;
    logic [1:0] held_v_write;
    logic [2:0] held_target;
    logic [5:0] held_destination;
    logic [4:0] held_index;
    logic       held_drain;
    logic       held_inverse;
    logic       held_angle;
    logic       held_store;         // last term writes the scratch memory
    logic       held_v_store;       // last term writes V
    logic       held_a_register;    // A reads V
    logic       held_b_register;    // B reads or captures V
    logic       held_pivot;         // last term of a pivot
    logic       load;

    assign load = issue || !held_valid;

    // SEQUENCER REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PH_IDLE;
            modulation <= 1'b0;
            direction <= 1'b0;
            whitening <= 1'b0;
            size <= 4'd3;
            count_i <= '0;
            count_j <= '0;
            term <= '0;
            last_term <= 1'b1;
            count_p <= '0;
            last_p <= '0;
            count_t <= '0;
            count_c <= 1'b0;
            held_valid <= 1'b0;
        end else if (solve_start) begin
            phase <= PH_ABS;
            modulation <= est_mod;
            direction <= 1'b0;
            whitening <= 1'b0;
            size <= 4'd3;
            count_i <= '0;
            count_j <= '0;
            term <= '0;
            last_term <= 1'b1;
            count_p <= '0;
            last_p <= '0;
            count_t <= '0;
            count_c <= 1'b0;
            held_valid <= 1'b0;
        end else if (load) begin
            phase <= next_phase;
            direction <= next_direction;
            whitening <= next_whitening;
            size <= next_size;
            count_i <= next_i;
            count_j <= next_j;
            term <= next_term;
            last_term <= next_last_term;
            count_p <= next_p;
            last_p <= next_last_p;
            count_t <= next_t;
            count_c <= next_c;
            held_valid <= op_valid;
        end
    end

    // the decodes made one operation ahead match the counters
    always_ff @(posedge clk) begin
        assert (!rst_n || !(phase == PH_PIVOT || phase == PH_ROW || phase == PH_FWD) || last_term == (term == 5'(count_j)));
        assert (!rst_n || phase != PH_MAT || last_p == matrix_last_p(count_i, count_j, direction, channel_last));
    end

    always_ff @(posedge clk) begin
        if (load) begin
            held_read <= op_read;
            held_address <= op_address;
            held_a_source <= op_a_source;
            held_a_index <= op_a_index;
            held_b_source <= op_b_source;
            held_b_index <= op_b_index;
            held_capture <= op_capture;
            held_negate <= op_negate;
            held_shift <= op_shift;
            held_first <= op_first;
            held_last <= op_last;
            held_init <= op_init;
            held_value <= op_value;
            held_write <= op_write;
            held_v_write <= op_v_write;
            held_target <= op_target;
            held_destination <= op_destination;
            held_index <= op_index;
            held_drain <= op_drain;
            held_inverse <= op_inverse;
            held_angle <= op_angle;
            held_store <= op_last && (op_write != W_NONE);
            held_v_store <= op_last && (op_v_write != VW_NONE);
            held_a_register <= (op_a_source == A_V);
            held_b_register <= (op_b_source == B_V) || (op_b_source == B_VRE) || (op_b_source == B_VIM) || op_capture;
            held_pivot <= (op_target == T_DIVIDER) && op_last;
        end
    end

    // PIPELINE CONTROL RECORDS
    // Stage 1 holds the scratch request, stage 3 selects operands, stages 4 to 6 multiply, stages 7
    // and 8 accumulate the low and high halves, stage 9 scales, stage 10 posts the result and stage 11
    // is the scratch write.
    logic [PIPE-1:1]       stage_valid;
    logic [PIPE-1:1]       stage_last;
    logic [PIPE-1:1]       stage_store;
    logic [PIPE-1:1]       stage_v_store;
    logic [1:0]            stage_write [PIPE];
    logic [5:0]            stage_destination [PIPE];
    logic [1:0]            stage_v_write [PIPE];
    logic [4:0]            stage_index [PIPE];
    logic [3:0]            stage_a_source [4];
    logic [2:0]            stage_a_index [4];
    logic [3:0]            stage_b_source [4];
    logic [2:0]            stage_b_index [4];
    logic [3:1]            stage_capture;
    logic [3:1]            stage_angle;
    logic [S_LOW:1]        stage_negate;
    logic [1:0]            stage_shift [S_LOW+1];
    logic [S_HIGH:1]       stage_first;
    logic [2:0]            stage_init [S_HIGH+1];
    logic [4:0]            stage_value [PIPE];
    logic [2:0]            stage_target [PIPE];

    // HAZARDS
    logic       pipeline_busy;
    logic       port_busy;
    logic       memory_hazard;
    logic       register_hazard;
    logic       inverse_valid;

    always_comb begin
        pipeline_busy = |stage_valid;
        port_busy = stage_valid[S_POST] && stage_store[S_POST];
        memory_hazard = 1'b0;
        register_hazard = 1'b0;
        for (int s = 1; s < PIPE; s++) begin
            if (stage_valid[s] && stage_store[s] && stage_destination[s] == held_address) begin
                memory_hazard = 1'b1;
            end
        end
        // V is written at the end of the posting stage and read in the operand stage
        for (int s = 1; s <= S_POST - S_OPERAND; s++) begin
            if (stage_valid[s] && stage_v_store[s]) begin
                if (held_a_register && stage_index[s][2:0] == held_a_index) begin
                    register_hazard = 1'b1;
                end
                if (held_b_register && stage_index[s][2:0] == held_b_index) begin
                    register_hazard = 1'b1;
                end
            end
        end
    end

    assign issue = held_valid
                   && !(held_read && (port_busy || memory_hazard))
                   && !register_hazard
                   && !(held_inverse && !inverse_valid)
                   && !(held_drain && pipeline_busy);

    // STAGE RECORDS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[PIPE-2:1], issue};
        end
    end

    always_ff @(posedge clk) begin
        stage_last[1] <= held_last;
        stage_store[1] <= held_store;
        stage_v_store[1] <= held_v_store;
        stage_write[1] <= held_write;
        stage_destination[1] <= held_destination;
        stage_v_write[1] <= held_v_write;
        stage_index[1] <= held_index;
        stage_a_source[1] <= held_a_source;
        stage_a_index[1] <= held_a_index;
        stage_b_source[1] <= held_b_source;
        stage_b_index[1] <= held_b_index;
        stage_capture[1] <= held_capture;
        stage_angle[1] <= held_angle;
        stage_negate[1] <= held_negate;
        stage_shift[1] <= held_shift;
        stage_first[1] <= held_first;
        stage_init[1] <= held_init;
        stage_value[1] <= held_value;
        stage_target[1] <= held_target;
        for (int s = 2; s < PIPE; s++) begin
            stage_last[s] <= stage_last[s-1];
            stage_store[s] <= stage_store[s-1];
            stage_v_store[s] <= stage_v_store[s-1];
            stage_write[s] <= stage_write[s-1];
            stage_destination[s] <= stage_destination[s-1];
            stage_v_write[s] <= stage_v_write[s-1];
            stage_index[s] <= stage_index[s-1];
            stage_value[s] <= stage_value[s-1];
            stage_target[s] <= stage_target[s-1];
        end
        for (int s = 2; s <= 3; s++) begin
            stage_a_source[s] <= stage_a_source[s-1];
            stage_a_index[s] <= stage_a_index[s-1];
            stage_b_source[s] <= stage_b_source[s-1];
            stage_b_index[s] <= stage_b_index[s-1];
            stage_capture[s] <= stage_capture[s-1];
            stage_angle[s] <= stage_angle[s-1];
        end
        for (int s = 2; s <= S_LOW; s++) begin
            stage_negate[s] <= stage_negate[s-1];
            stage_shift[s] <= stage_shift[s-1];
        end
        for (int s = 2; s <= S_HIGH; s++) begin
            stage_first[s] <= stage_first[s-1];
            stage_init[s] <= stage_init[s-1];
        end
    end

    // NORMALIZATION SHIFT
    logic [18:0]        magnitude_or;
    logic [4:0]         bit_length;
    logic signed [5:0]  shift_wide;
    logic signed [3:0]  shift;
    logic [12:0]        shift_select;   // one-hot, bit n for a shift of n - 8

    always_comb begin
        bit_length = '0;
        for (int b = 0; b < 19; b++) begin
            if (magnitude_or[b]) begin
                bit_length = 5'(b + 1);
            end
        end
        shift_wide = $signed({1'b0, bit_length}) - 6'sd14;
        if (shift_wide > 6'sd4) begin
            shift_wide = 6'sd4;
        end else if (shift_wide < -6'sd8) begin
            shift_wide = -6'sd8;
        end
    end

    always_ff @(posedge clk) begin
        shift <= shift_wide[3:0];
        for (int n = 0; n < 13; n++) begin
            shift_select[n] <= (shift_wide == 6'(n - 8));
        end
    end

    // OPERANDS (STAGE 3)
    logic signed [31:0] registers [8];      // V
    logic signed [25:0] operand_a;
    logic signed [19:0] operand_b;
    logic signed [25:0] a_value;
    logic signed [19:0] b_value;
    logic signed [25:0] companion [S_OPERAND+1:S_POST];
    logic [23:0]        reciprocal;
    logic signed [25:0] low_half;
    logic signed [25:0] high_half;
    logic signed [25:0] half_normalized;
    logic [2:0]         best_angle;
    logic [2:0]         trig_index;

    assign low_half = scratch_rdata[25:0];
    assign high_half = scratch_rdata[57:32];
    assign half_normalized = 26'(normalize((stage_a_source[3] == A_H1N) ? high_half : low_half, shift_select));
    assign trig_index = stage_angle[3] ? best_angle : stage_b_index[3];

    always_comb begin
        logic signed [31:0] entry;
        case (stage_a_source[3])
            A_K8192: a_value = 26'sd8192;
            A_H0: a_value = low_half;
            A_H1: a_value = high_half;
            A_F0: a_value = 26'(signed'(scratch_rdata[15:0]));
            A_F1: a_value = 26'(signed'(scratch_rdata[31:16]));
            A_F2: a_value = 26'(signed'(scratch_rdata[47:32]));
            A_F3: a_value = 26'(signed'(scratch_rdata[63:48]));
            A_H0N, A_H1N: a_value = half_normalized;
            A_V: a_value = registers[stage_a_index[3]][25:0];
            A_ER: a_value = 26'(signed'(est_h_i[18*stage_a_index[3] +: 18]));
            A_EI: a_value = 26'(signed'(est_h_q[18*stage_a_index[3] +: 18]));
            default: a_value = '0;
        endcase
        entry = registers[stage_b_index[3]];
        case (stage_b_source[3])
            B_A: b_value = a_value[19:0];
            B_H1: b_value = scratch_rdata[51:32];
            B_F0: b_value = 20'(signed'(scratch_rdata[15:0]));
            B_F1: b_value = 20'(signed'(scratch_rdata[31:16]));
            B_F2: b_value = 20'(signed'(scratch_rdata[47:32]));
            B_F3: b_value = 20'(signed'(scratch_rdata[63:48]));
            B_V: b_value = entry[19:0];
            B_VRE: b_value = 20'(signed'(entry[15:0]));
            B_VIM: b_value = 20'(signed'(entry[31:16]));
            B_COS: b_value = 20'(cosine(trig_index));
            B_SIN: b_value = 20'(sine(trig_index));
            B_INVH: b_value = {8'd0, reciprocal[23:12]};
            B_INVL: b_value = {8'd0, reciprocal[11:0]};
            default: b_value = 20'sd1;
        endcase
    end

    always_ff @(posedge clk) begin
        operand_a <= a_value;
        operand_b <= b_value;
        companion[S_OPERAND+1] <= a_value;
        for (int s = S_OPERAND + 2; s <= S_POST; s++) begin
            companion[s] <= companion[s-1];
        end
    end

    // MULTIPLIER (STAGES 4 TO 6)
    logic signed [45:0] product;

    eq_multiplier #(
        .A_WIDTH (26),
        .B_WIDTH (20),
        .A_PARTS (2),
        .PARTS   (5),
        .STAGES  (3)
    ) u_multiplier (
        .clk     (clk),
        .enable  (1'b1),
        .a       (operand_a),
        .b       (operand_b),
        .product (product)
    );

    // ACCUMULATOR (STAGES 7 AND 8)
    // The high half adds one cycle after the low half, with its carry, so no stage holds more than a
    // 26-bit add. Issued operations never stall, so a term's high half always follows its low half in
    // the next cycle. A subtracted term is inverted and its +1 enters the low half as the carry.
    localparam int HALF = ACC_WIDTH / 2;

    logic signed [ACC_WIDTH-1:0] term_value;
    logic [ACC_WIDTH-1:0]        addend;
    logic signed [33:0]          noise_power;
    logic [HALF-1:0]             start_low;
    logic [HALF-1:0]             start_high;
    logic [HALF-1:0]             sum_low;
    logic                        carry_low;
    logic [HALF-1:0]             addend_high;
    logic [HALF-1:0]             sum_high;
    logic [HALF-1:0]             low_result;
    logic signed [ACC_WIDTH-1:0] accumulator;

    function automatic logic signed [ACC_WIDTH-1:0] start_value(input logic [2:0] init, input logic signed [33:0] noise);
        logic signed [ACC_WIDTH-1:0] value;
        case (init)
            I_NOISE: value = ACC_WIDTH'(noise);
            I_ROUND13: value = ACC_WIDTH'(8191);
            I_BIAS20: value = ACC_WIDTH'(1 << 20);
            I_BIAS23: value = ACC_WIDTH'(1 << 23);
            default: value = '0;
        endcase
        return value;
    endfunction

    always_comb begin
        case (stage_shift[S_LOW])
            SH_DOWN14: term_value = ACC_WIDTH'(product >>> 14);
            SH_UP12: term_value = ACC_WIDTH'(product) <<< 12;
            default: term_value = ACC_WIDTH'(product);
        endcase
        addend = stage_negate[S_LOW] ? ~term_value : term_value;
    end

    assign start_low = HALF'(start_value(stage_init[S_LOW], noise_power));
    assign start_high = HALF'(start_value(stage_init[S_HIGH], noise_power) >>> HALF);

    always_ff @(posedge clk) begin
        if (stage_valid[S_LOW]) begin
            {carry_low, sum_low} <= {1'b0, stage_first[S_LOW] ? start_low : sum_low}
                                    + {1'b0, addend[HALF-1:0]}
                                    + (HALF+1)'(stage_negate[S_LOW]);
        end
        addend_high <= addend[ACC_WIDTH-1:HALF];
        if (stage_valid[S_HIGH]) begin
            sum_high <= (stage_first[S_HIGH] ? start_high : sum_high) + addend_high + HALF'(carry_low);
            low_result <= sum_low;
        end
    end

    assign accumulator = {sum_high, low_result};

    // SCALING (STAGE 9)
    // Saturation flags, the normalized value and the target enables are made here, so that the
    // posting stage only selects and writes.
    logic signed [ACC_WIDTH-1:0] scaled_value;
    logic signed [25:0]          norm_source;
    logic                        scaled_fit;
    logic signed [ACC_WIDTH-1:0] moved;
    logic signed [15:0]          normalized;
    logic                        fit;
    logic                        pivot_low;         // below the pivot floor when it fits
    logic                        matrix_edge;       // exactly the negative 24-bit limit
    logic [43:0]                 best_energy;
    logic                        energy_post;
    logic                        energy_first;
    logic                        energy_above_high;   // energy compared in halves, chosen in stage 10
    logic                        energy_equal_high;
    logic                        energy_above_low;
    logic                        scale_post;
    logic [7:0]                  v_enable;
    logic [19:0]                 fir_enable;
    logic [23:0]                 response_enable;
    logic                        history_enable;
    logic                        absor_enable;
    logic                        noise_enable;
    logic                        divider_start;

    assign scale_post = stage_valid[S_SCALE] && stage_last[S_SCALE];

    always_comb begin
        case (stage_value[S_SCALE])
            VAL_X, VAL_NORM14, VAL_BRANCH: scaled_value = accumulator >>> 14;
            VAL_NORM13, VAL_CHAN: scaled_value = accumulator >>> 13;
            VAL_COV: scaled_value = accumulator >>> 11;
            VAL_MAT: scaled_value = accumulator >>> 8;
            VAL_FACTOR: scaled_value = accumulator >>> 22;
            VAL_SCALED23: scaled_value = accumulator >>> 23;
            VAL_SCALED17: scaled_value = accumulator >>> 17;
            VAL_NOISE: scaled_value = accumulator >>> 4;
            VAL_RESP: scaled_value = accumulator >>> 15;
            default: scaled_value = accumulator;
        endcase
        case (stage_value[S_SCALE])
            VAL_NORM13: norm_source = 26'(accumulator >>> 13);
            VAL_NORM14: norm_source = 26'(accumulator >>> 14);
            default: norm_source = accumulator[25:0];
        endcase
        // tap magnitudes of raw values take the 18-bit limit as well
        case (stage_value[S_SCALE])
            VAL_SAT16, VAL_BRANCH, VAL_RESP: scaled_fit = fits(scaled_value, 16);
            VAL_FACTOR: scaled_fit = fits(scaled_value, 20);
            VAL_COV, VAL_MAT: scaled_fit = fits(scaled_value, 24);
            VAL_PIVOT, VAL_SAT26, VAL_SCALED23, VAL_SCALED17: scaled_fit = fits(scaled_value, 26);
            default: scaled_fit = fits(scaled_value, 18);
        endcase
    end

    always_ff @(posedge clk) begin
        moved <= scaled_value;
        normalized <= normalize(norm_source, shift_select);
        fit <= scaled_fit;
        pivot_low <= scaled_value[25] || (scaled_value[24:12] == '0);
        matrix_edge <= (scaled_value[23:0] == 24'h800000);
        energy_first <= (stage_index[S_SCALE][2:0] == 3'd0);
        energy_above_high <= (accumulator[43:22] > best_energy[43:22]);
        energy_equal_high <= (accumulator[43:22] == best_energy[43:22]);
        energy_above_low <= (accumulator[21:0] > best_energy[21:0]);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            v_enable <= '0;
            fir_enable <= '0;
            response_enable <= '0;
            history_enable <= 1'b0;
            absor_enable <= 1'b0;
            noise_enable <= 1'b0;
            energy_post <= 1'b0;
            divider_start <= 1'b0;
        end else begin
            for (int n = 0; n < 8; n++) begin
                v_enable[n] <= scale_post && (stage_v_write[S_SCALE] != VW_NONE) && (stage_index[S_SCALE][2:0] == 3'(n));
            end
            for (int n = 0; n < 20; n++) begin
                fir_enable[n] <= scale_post && (stage_target[S_SCALE] == T_FIR) && (stage_index[S_SCALE] == 5'(n));
            end
            for (int n = 0; n < 24; n++) begin
                response_enable[n] <= scale_post && (stage_target[S_SCALE] == T_RESPONSE) && (stage_index[S_SCALE] == 5'(n));
            end
            history_enable <= scale_post
                              && (stage_value[S_SCALE] == VAL_NORM0 || stage_value[S_SCALE] == VAL_NORM13 || stage_value[S_SCALE] == VAL_NORM14);
            absor_enable <= scale_post && (stage_target[S_SCALE] == T_ABSOR);
            noise_enable <= scale_post && (stage_target[S_SCALE] == T_NOISE);
            energy_post <= scale_post && (stage_target[S_SCALE] == T_ENERGY);
            divider_start <= scale_post && (stage_target[S_SCALE] == T_DIVIDER);
        end
    end

    // RESULT (STAGE 10)
    logic signed [31:0] result;
    logic signed [17:0] tap_value;
    logic [18:0]        magnitude;

    always_comb begin
        case (stage_value[S_POST])
            VAL_NORM0, VAL_NORM13, VAL_NORM14: result = 32'(normalized);
            VAL_SAT16, VAL_BRANCH, VAL_RESP: result = bounded(moved, fit, 16);
            VAL_SAT18, VAL_CHAN: result = bounded(moved, fit, 18);
            VAL_FACTOR: result = bounded(moved, fit, 20);
            VAL_COV: result = bounded(moved, fit, 24);
            VAL_MAT: result = (!fit || matrix_edge) ? (moved[ACC_WIDTH-1] ? -32'sd8388607 : 32'sd8388607) : 32'(moved);
            VAL_PIVOT: result = (fit ? pivot_low : moved[ACC_WIDTH-1]) ? 32'sd4096 : bounded(moved, fit, 26);
            VAL_SAT26, VAL_SCALED23, VAL_SCALED17: result = bounded(moved, fit, 26);
            default: result = moved[31:0];
        endcase
    end

    // taps for the shift are raw 18-bit estimates or saturated whitened taps, never normalized values
    assign tap_value = 18'(bounded(moved, fit, 18));
    assign magnitude = tap_value[17] ? -19'(tap_value) : 19'(tap_value);

    // HISTORY, V AND TARGETS
    logic [15:0]        history [3];
    logic [15:0]        response [24];
    logic [17:0]        fir_tap [20];
    logic               divider_nearly_done;

    always_ff @(posedge clk) begin
        if (history_enable) begin
            history[2] <= history[1];
            history[1] <= history[0];
            history[0] <= result[15:0];
        end
        for (int n = 0; n < 8; n++) begin
            if (v_enable[n]) begin
                case (stage_v_write[S_POST])
                    VW_LOW: registers[n][15:0] <= result[15:0];
                    VW_HIGH: registers[n][31:16] <= result[15:0];
                    default: registers[n] <= result;
                endcase
            end
        end
        if (absor_enable) begin
            magnitude_or <= (stage_index[S_POST][0] ? 19'd0 : magnitude_or) | magnitude;
        end
        if (noise_enable) begin
            noise_power <= moved[33:0];
        end
        if (energy_post && (energy_first || energy_above_high || (energy_equal_high && energy_above_low))) begin
            best_energy <= moved[43:0];
            best_angle <= stage_index[S_POST][2:0];
        end
        for (int n = 0; n < 24; n++) begin
            if (response_enable[n]) begin
                response[n] <= result[15:0];
            end
        end
        for (int n = 0; n < 20; n++) begin
            if (fir_enable[n]) begin
                fir_tap[n] <= result[17:0];
            end
        end
        // only pivot terms capture, and they take B from the high half of the word
        if (stage_valid[3] && stage_capture[3]) begin
            registers[stage_b_index[3]] <= 32'(signed'(scratch_rdata[51:32]));
        end
    end

    // DIVIDER
    eq_divider u_divider (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (divider_start),
        .pivot       (result[25:0]),
        .nearly_done (divider_nearly_done),
        .reciprocal  (reciprocal)
    );

    // A factor reads the reciprocal in the operand stage, three cycles after its issue, so it may issue
    // before the last quotient digit is made
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inverse_valid <= 1'b0;
        end else begin
            if (issue && held_pivot) begin
                inverse_valid <= 1'b0;
            end else if (divider_nearly_done) begin
                inverse_valid <= 1'b1;
            end
        end
    end

    // SCRATCH PORT
    // Every request leaves from a flop, because the SRAM clock runs ahead of the register clock. The
    // residual stream arrives while the sequencer is idle, so it never meets a solver access.
    logic [63:0] write_data;

    always_comb begin
        case (stage_write[S_POST])
            W_PAIR: write_data = {32'(result), 32'(companion[S_POST])};
            W_QUAD: write_data = {history[2], history[1], history[0], result[15:0]};
            default: write_data = {32'd0, result};
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scratch_en <= 1'b0;
            scratch_we <= 1'b0;
        end else begin
            scratch_en <= res_valid || port_busy || (issue && held_read);
            scratch_we <= res_valid || port_busy;
        end
    end

    always_ff @(posedge clk) begin
        if (res_valid) begin
            scratch_addr <= RESIDUAL_BASE + 6'(res_index);
            scratch_wdata <= {{11{res_q[20]}}, res_q, {11{res_i[20]}}, res_i};
        end else if (port_busy) begin
            scratch_addr <= stage_destination[S_POST];
            scratch_wdata <= write_data;
        end else begin
            scratch_addr <= held_address;
        end
    end

    always_ff @(posedge clk) begin
        assert (!(res_valid && (port_busy || issue)));
    end

    // OUTPUT REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sol_mod <= 1'b0;
            sol_shift <= '0;
            sol_fir_i <= '0;
            sol_fir_q <= '0;
            sol_b_i <= '0;
            sol_b_q <= '0;
        end else if (solve_commit) begin
            sol_mod <= modulation;
            sol_shift <= shift;
            for (int n = 0; n < 10; n++) begin
                sol_fir_i[18*n +: 18] <= fir_tap[2*n];
                sol_fir_q[18*n +: 18] <= fir_tap[2*n+1];
            end
            for (int n = 0; n < 12; n++) begin
                sol_b_i[16*n +: 16] <= response[2*n];
                sol_b_q[16*n +: 16] <= response[2*n+1];
            end
        end
    end

endmodule
