// ----------------------------------------------------------------------------
// hop_equalizer.sv : hop estimation, stitching, occasion phase, derotation
// ----------------------------------------------------------------------------
module hop_equalizer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        abort,
    input  logic        start,
    input  logic [3:0]  occasion,
    output logic        done,
    input  logic [11:0] cell_id,
    input  logic        crs,
    input  logic [3:0]  subframe,
    input  logic [3:0]  num_hops,
    input  logic [7:0]  seq_offset,
    output logic        rd_en,
    output logic [2:0]  rd_bank,
    output logic [8:0]  rd_addr,
    input  logic        rd_valid,
    input  logic [63:0] rd_data,
    output logic        pilot_valid,
    input  logic        pilot_ready,
    output logic        pilot_correlate,
    output logic [9:0]  pilot_index,
    output logic [15:0] pilot_i,
    output logic [15:0] pilot_q,
    output logic        corr_clear,
    input  logic [39:0] corr_i,
    input  logic [39:0] corr_q,
    input  logic        combiner_idle
);

    localparam int READS_IN_FLIGHT = 4;

    typedef enum logic [3:0] {
        IDLE             = 4'd0,
        LOAD             = 4'd1,
        ESTIMATE         = 4'd2,
        SETTLE           = 4'd3,
        VECTOR           = 4'd4,
        PREPARE          = 4'd5,
        CLEAR            = 4'd6,
        CORRELATE        = 4'd7,
        CORRELATE_WAIT   = 4'd8,
        CORRELATE_VECTOR = 4'd9,
        DEROTATE         = 4'd10,
        DRAIN            = 4'd11,
        FINISH           = 4'd12,
        STITCH_WAIT      = 4'd13,
        STITCH_VECTOR    = 4'd14
    } state_t;

    typedef enum logic [1:0] {
        SYMBOL_CORRELATION = 2'd0,
        STITCH_STEP        = 2'd1,
        OCCASION           = 2'd2
    } vector_source_t;

    // Estimate order: the symbols of a pair alternate, single symbols follow
    function automatic logic [8:0] estimate_group(logic crs_signal, logic [2:0] group);
        logic [8:0] entry;
        if (crs_signal) begin
            entry = (group == 3'd0) ? {1'b1, 4'd0, 4'd7} : {1'b1, 4'd4, 4'd11};
        end else begin
            case (group)
                3'd0:    entry = {1'b1, 4'd3, 4'd10};
                3'd1:    entry = {1'b1, 4'd5, 4'd12};
                3'd2:    entry = {1'b1, 4'd6, 4'd13};
                3'd3:    entry = {1'b0, 4'd8, 4'd8};
                default: entry = {1'b0, 4'd9, 4'd9};
            endcase
        end
        return entry;
    endfunction

    // ========================================================================
    // Clock gate
    // ========================================================================
    state_t state;
    logic   gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (start || abort || (state != IDLE) || done),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // ========================================================================
    // Descrambler
    // ========================================================================
    logic        load_request;
    logic [2:0]  load_hop;
    logic        reference_ready;
    logic [3:0]  issue_symbol;
    logic        symbol_pilot;
    logic [2:0]  symbol_lane;
    logic [2:0]  symbol_first;
    logic [2:0]  issued_lane;
    logic [23:0] symbol_bits;

    descrambler u_descrambler (
        .clk              (gated_clk),
        .rst_n            (rst_n),
        .test_enable      (test_enable),
        .abort            (abort),
        .load             (load_request),
        .hop              (load_hop),
        .cell_id          (cell_id),
        .crs              (crs),
        .subframe         (subframe),
        .seq_offset       (seq_offset),
        .ready            (reference_ready),
        .symbol           (issue_symbol),
        .pilot            (symbol_pilot),
        .pilot_lane       (symbol_lane),
        .first_subcarrier (symbol_first),
        .read_lane        (issued_lane),
        .bits             (symbol_bits)
    );

    // ========================================================================
    // Read issue
    // ========================================================================
    // The estimate pass keeps its own reference bits for the send passes,
    // so the descrambler can move on to the next hop while they run.
    logic [2:0]  hop;
    logic [2:0]  last_hop;
    logic [9:0]  hop_base;
    logic        mode_send;
    logic        mode_correlate;
    logic [3:0]  send_symbol;
    logic [2:0]  group;
    logic        group_half;
    logic [8:0]  group_entry;
    logic [3:0]  issue_index;
    logic [1:0]  issue_wait;
    logic [3:0]  outstanding;
    logic        issuing;
    logic        credit;
    logic        issue;
    logic        skip;
    logic        issue_last;
    logic        issue_paired;
    logic        issue_late;
    logic [1:0]  issue_cost;
    logic [6:0]  issue_subcarrier;
    logic [9:0]  issue_element;
    logic [23:0] reference [8];
    logic        pop;

    assign group_entry  = estimate_group(crs, group);
    assign issue_paired = group_entry[8];
    assign issue_late   = group_half && issue_paired;
    assign issue_symbol = mode_send ? send_symbol : (group_half ? group_entry[3:0] : group_entry[7:4]);

    assign issuing = (state == ESTIMATE) || (state == CORRELATE) || (state == DEROTATE);
    assign credit  = (issue_wait == '0) && (!mode_send || (outstanding < 4'(READS_IN_FLIGHT)));
    assign issue   = issuing && symbol_pilot && credit;
    assign skip    = issuing && !symbol_pilot;

    always_comb begin
        if (mode_send) begin
            issue_last = (send_symbol == (crs ? 4'd11 : 4'd13)) && (issue_index == 4'd11);
        end else begin
            issue_last = (group == (crs ? 3'd1 : 3'd4)) && (issue_index == 4'd11) && (group_half || !issue_paired);
        end
    end

    // Cycles after an issue before the next: a send pilot leaves the return
    // buffer in one, an estimate pilot holds the product engines for two
    assign issue_cost = 2'd1;

    assign issue_subcarrier = 7'(symbol_first) + 7'({issue_index, 2'b00}) + 7'({issue_index, 1'b0});
    assign issue_element    = {issue_symbol, 6'd0} + {3'd0, issue_symbol, 3'd0} + 10'(issue_subcarrier);

    assign rd_bank = hop;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en       <= 1'b0;
            rd_addr     <= '0;
            outstanding <= '0;
            issue_wait  <= '0;
        end else if (abort) begin
            rd_en       <= 1'b0;
            outstanding <= '0;
            issue_wait  <= '0;
        end else begin
            rd_en       <= issue;
            outstanding <= outstanding + 4'(issue) - 4'(pop);
            if (issue) begin
                rd_addr    <= issue_element[9:1];
                issue_wait <= issue_cost;
            end else if (issue_wait != '0) begin
                issue_wait <= issue_wait - 2'd1;
            end
        end
    end

    // ========================================================================
    // Read tags
    // ========================================================================
    typedef struct packed {
        logic [3:0] symbol;
        logic [6:0] subcarrier;
        logic       half;
        logic       last;
        logic       late;
        logic       first;
        logic       bit_a;
        logic       bit_b;
    } read_tag_t;

    logic        issued_send;
    logic [3:0]  issued_index;
    logic [14:0] issued_tag;
    logic [23:0] issued_bits;
    logic [4:0]  tag_valid;
    read_tag_t   tag [1:4];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= '0;
        end else if (abort) begin
            tag_valid <= '0;
        end else begin
            tag_valid <= {tag_valid[3:0], issue};
        end
    end

    // Reference bits are looked up in the cycle after the issue, by the
    // registered lane, to keep the symbol decode out of the lookup.
    assign issued_bits = issued_send ? reference[issued_lane] : symbol_bits;

    always_ff @(posedge gated_clk) begin
        if (tag_valid[0] && !issued_send) begin
            reference[issued_lane] <= symbol_bits;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (issue) begin
            issued_send  <= mode_send;
            issued_lane  <= symbol_lane;
            issued_index <= issue_index;
            issued_tag   <= {issue_symbol, issue_subcarrier, issue_element[0], issue_last, issue_late,
                             issue_index == '0};
        end
        tag[1] <= {issued_tag, issued_bits[{issued_index, 1'b0}], issued_bits[{issued_index, 1'b1}]};
        tag[2] <= tag[1];
        tag[3] <= tag[2];
        tag[4] <= tag[3];
    end

    always_ff @(posedge gated_clk) begin
        if (rst_n && tag_valid[4]) begin
            assert (rd_valid) else $error("capture read data missing at edge 4");
        end
    end

    // ========================================================================
    // Return buffer
    // ========================================================================
    // Reads in flight cannot be held back, so a send pass issues only while
    // the buffer has a free entry for every outstanding read.
    typedef struct packed {
        logic [3:0]         symbol;
        logic [6:0]         subcarrier;
        logic               last;
        logic               late;
        logic               first;
        logic               bit_a;
        logic               bit_b;
        logic signed [15:0] data_i;
        logic signed [15:0] data_q;
    } entry_t;

    entry_t      buffer [READS_IN_FLIGHT];
    entry_t      head;
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  buffer_count;
    logic        take;
    logic [31:0] word_half;
    read_tag_t   returned;

    assign returned  = tag[4];
    assign word_half = returned.half ? rd_data[63:32] : rd_data[31:0];
    assign head      = buffer[read_pointer];
    assign pop       = take && (buffer_count != '0);

    always_ff @(posedge gated_clk) begin
        if (tag_valid[4]) begin
            buffer[write_pointer] <= {returned.symbol, returned.subcarrier, returned.last, returned.late,
                                      returned.first, returned.bit_a, returned.bit_b, word_half};
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            buffer_count  <= '0;
        end else if (abort) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            buffer_count  <= '0;
        end else begin
            if (tag_valid[4]) begin
                write_pointer <= write_pointer + 2'd1;
                assert (pop || (buffer_count < 3'(READS_IN_FLIGHT))) else $error("return buffer overflow");
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            buffer_count <= buffer_count + 3'(tag_valid[4]) - 3'(pop);
        end
    end

    // ========================================================================
    // Reference strip and symbol turn
    // ========================================================================
    logic signed [15:0] theta;
    logic signed [17:0] head_i;
    logic signed [17:0] head_q;
    logic signed [17:0] strip_i;
    logic signed [17:0] strip_q;
    logic signed [3:0]  symbol_offset;
    logic        [15:0] turn;
    logic [15:0]        rotate_base;

    logic               s1_valid;
    logic [3:0]         s1_symbol;
    logic [3:0]         s1_m;
    logic [6:0]         s1_subcarrier;
    logic               s1_last;
    logic               s1_late;
    logic               s1_first;
    logic               s1_bit_a;
    logic               s1_bit_b;
    logic signed [15:0] s1_data_i;
    logic signed [15:0] s1_data_q;
    logic signed [17:0] s1_i;
    logic signed [17:0] s1_q;
    logic [15:0]        s1_angle;
    logic               s1_free;
    logic               rotate_ready;

    assign head_i  = 18'(head.data_i);
    assign head_q  = 18'(head.data_q);
    assign strip_i = (head.bit_a ? -head_i : head_i) + (head.bit_b ? -head_q : head_q);
    assign strip_q = (head.bit_a ? -head_q : head_q) + (head.bit_b ? head_i : -head_i);

    // theta * (l - 7) modulo one turn, l - 7 in [-7, 6]
    assign symbol_offset = 4'(head.symbol - 4'd7);
    assign turn = (symbol_offset[0] ? theta : 16'd0)
                + (symbol_offset[1] ? 16'(theta <<< 1) : 16'd0)
                + (symbol_offset[2] ? 16'(theta <<< 2) : 16'd0)
                - (symbol_offset[3] ? 16'(theta <<< 3) : 16'd0);

    assign take = !s1_valid || s1_free;

    // Pilot m of a symbol lies at subcarrier k = 6m + (0 to 5)
    function automatic logic [3:0] pilot_number(logic [6:0] subcarrier);
        return 4'(subcarrier / 7'd6);
    endfunction

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else if (abort) begin
            s1_valid <= 1'b0;
        end else if (take) begin
            s1_valid <= pop;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (pop) begin
            s1_symbol     <= head.symbol;
            s1_m          <= pilot_number(head.subcarrier);
            s1_subcarrier <= head.subcarrier;
            s1_last       <= head.last;
            s1_late       <= head.late;
            s1_first      <= head.first;
            s1_bit_a      <= head.bit_a;
            s1_bit_b      <= head.bit_b;
            s1_data_i     <= head.data_i;
            s1_data_q     <= head.data_q;
            s1_i          <= strip_i;
            s1_q          <= strip_q;
            s1_angle      <= rotate_base - turn;
        end
    end

    // ========================================================================
    // Product engine
    // ========================================================================
    // Every estimate pilot is held for two cycles (product steps 0 and 1),
    // in which the stitch predictor takes its products. The symbol
    // correlation takes, for the second pilot m of a pair, the product with
    // pilot m of the first: z_b * conj(z_a) = g * y_b * conj(y_a) with g one
    // of 2, 2j, -2 and -2j set by the four reference bits. y_b * conj(y_a) =
    // P takes three real products: k1 = r (p + q), k2 = p (r - s),
    // k3 = q (r + s), with y_b = p + jq and conj(y_a) = r + js, Re P = k1 - k3
    // and Im P = k1 - k2. k2 is taken as p (r - s) because s - r reaches 2^16
    // and would need an 18-bit factor. Step 0 does k1, step 1 k2 and k3, and
    // no two real products of one step reach the same sum.
    typedef struct packed {
        logic        valid;
        logic [1:0]  real_weight;
        logic [1:0]  imag_weight;
    } operation_t;

    logic               estimate_start;
    logic               product_step;
    logic signed [15:0] previous_i;
    logic signed [15:0] previous_q;
    logic               previous_a;
    logic               previous_b;
    logic signed [16:0] own_sum;

    assign estimate_start = (state == LOAD) && reference_ready && !load_request;
    assign own_sum        = 17'(s1_data_i) + 17'(s1_data_q);
    assign s1_free        = mode_send ? rotate_ready : product_step;

    // Weight {nonzero, negative} of one real product in the I and Q sums
    function automatic logic [3:0] weights(logic bit_a, logic bit_b, logic other_a, logic other_b,
                                           logic [1:0] kind);
        logic       real_part;
        logic       imag_part;
        logic       real_sign;
        logic       imag_sign;
        logic [1:0] weight_i;
        logic [1:0] weight_q;
        // k1 adds to Re P and Im P, k2 subtracts from Im P, k3 from Re P
        real_part = (kind != 2'd2);
        imag_part = (kind != 2'd3);
        real_sign = (kind == 2'd3);
        imag_sign = (kind == 2'd2);
        if ((bit_a ^ other_a) == (bit_b ^ other_b)) begin
            weight_i = {real_part, real_sign ^ (bit_a ^ other_a)};
            weight_q = {imag_part, imag_sign ^ (bit_a ^ other_a)};
        end else begin
            weight_i = {imag_part, !(imag_sign ^ (bit_a ^ other_b))};
            weight_q = {real_part, real_sign ^ (bit_a ^ other_b)};
        end
        return {weight_i, weight_q};
    endfunction

    logic signed [15:0] operand_x [2];
    logic signed [16:0] operand_w [2];
    operation_t         operation [2];
    logic signed [15:0] next_x    [2];
    logic signed [16:0] next_w    [2];
    operation_t         next_operation [2];

    always_comb begin
        next_x = '{default: '0};
        next_w = '{default: '0};
        next_operation = '{default: '0};
        if (!product_step) begin
            next_x[0] = previous_i;
            next_w[0] = own_sum;
            next_operation[0] = {s1_late, weights(s1_bit_a, s1_bit_b, previous_a, previous_b, 2'd1)};
        end else begin
            next_x[0] = s1_data_i;
            next_w[0] = 17'(previous_i) + 17'(previous_q);
            next_operation[0] = {s1_late, weights(s1_bit_a, s1_bit_b, previous_a, previous_b, 2'd2)};
            next_x[1] = s1_data_q;
            next_w[1] = 17'(previous_i) - 17'(previous_q);
            next_operation[1] = {s1_late, weights(s1_bit_a, s1_bit_b, previous_a, previous_b, 2'd3)};
        end
        if (!s1_valid || mode_send) begin
            next_operation[0].valid = 1'b0;
            next_operation[1].valid = 1'b0;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_step <= 1'b0;
        end else if (abort || mode_send) begin
            product_step <= 1'b0;
        end else if (s1_valid) begin
            product_step <= !product_step;
        end
    end

    // Pilot m of the first symbol of the pair, which pilot m of the second
    // follows
    always_ff @(posedge gated_clk) begin
        if (s1_valid && !mode_send && product_step && !s1_late) begin
            previous_i <= s1_data_i;
            previous_q <= s1_data_q;
            previous_a <= s1_bit_a;
            previous_b <= s1_bit_b;
        end
    end

    // Multipliers split at bit 8 of the 17-bit factor
    logic signed [24:0] partial_low  [2];
    logic signed [24:0] partial_high [2];
    operation_t         partial_operation [2];
    operation_t         product_operation [2];
    logic signed [32:0] product [2];

    always_ff @(posedge gated_clk) begin
        for (int j = 0; j < 2; j++) begin
            operand_x[j]    <= next_x[j];
            operand_w[j]    <= next_w[j];
            partial_low[j]  <= operand_x[j] * signed'({1'b0, operand_w[j][7:0]});
            partial_high[j] <= operand_x[j] * signed'(operand_w[j][16:8]);
            product[j]      <= 33'(partial_low[j]) + 33'({partial_high[j], 8'd0});
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            operation         <= '{default: '0};
            partial_operation <= '{default: '0};
            product_operation <= '{default: '0};
        end else if (abort) begin
            operation         <= '{default: '0};
            partial_operation <= '{default: '0};
            product_operation <= '{default: '0};
        end else begin
            operation         <= next_operation;
            partial_operation <= operation;
            product_operation <= partial_operation;
        end
    end

    // ========================================================================
    // Symbol correlation
    // ========================================================================
    // A sum of 40 bits holds C exactly, |g P| <= 2^32 for each product.
    logic signed [39:0] correlation_i;
    logic signed [39:0] correlation_q;

    function automatic logic signed [39:0] accumulate(logic signed [39:0] sum, operation_t operation_a,
                                                      logic signed [32:0] product_a,
                                                      operation_t operation_b,
                                                      logic signed [32:0] product_b,
                                                      logic imaginary);
        logic [1:0]         weight_a;
        logic [1:0]         weight_b;
        logic signed [39:0] term;
        logic               negative;
        weight_a = imaginary ? operation_a.imag_weight : operation_a.real_weight;
        weight_b = imaginary ? operation_b.imag_weight : operation_b.real_weight;
        term     = '0;
        negative = 1'b0;
        if (operation_a.valid && weight_a[1]) begin
            term     = 40'(signed'({product_a, 1'b0}));
            negative = weight_a[0];
        end else if (operation_b.valid && weight_b[1]) begin
            term     = 40'(signed'({product_b, 1'b0}));
            negative = weight_b[0];
        end
        return negative ? sum - term : sum + term;
    endfunction

    always_ff @(posedge gated_clk) begin
        if (estimate_start) begin
            correlation_i <= '0;
            correlation_q <= '0;
        end else begin
            correlation_i <= accumulate(correlation_i, product_operation[0], product[0],
                                        product_operation[1], product[1], 1'b0);
            correlation_q <= accumulate(correlation_q, product_operation[0], product[0],
                                        product_operation[1], product[1], 1'b1);
        end
    end

    always_ff @(posedge gated_clk) begin
        for (int target = 0; target < 2; target++) begin
            assert (!rst_n || !(product_operation[0].valid && product_operation[1].valid
                      && (target[0] ? (product_operation[0].imag_weight[1] && product_operation[1].imag_weight[1])
                                    : (product_operation[0].real_weight[1] && product_operation[1].real_weight[1]))))
                else $error("two products reach one correlation sum");
        end
    end

    // ========================================================================
    // Stitch predictor
    // ========================================================================
    logic               stitch_busy;
    logic               stitch_solve;
    logic               stitch_solved;
    logic signed [39:0] stitch_i;
    logic signed [39:0] stitch_q;

    stitch_predictor u_stitch (
        .clk          (gated_clk),
        .rst_n        (rst_n),
        .abort        (abort),
        .clear        (estimate_start),
        .first_hop    (hop == '0),
        .pilot_valid  (s1_valid && !mode_send),
        .pilot_step   (product_step),
        .pilot_late   (s1_late),
        .pilot_symbol (s1_symbol),
        .pilot_m      (s1_m),
        .pilot_i      (s1_i),
        .pilot_q      (s1_q),
        .busy         (stitch_busy),
        .solve_start  (stitch_solve),
        .solved       (stitch_solved),
        .step_i       (stitch_i),
        .step_q       (stitch_q)
    );

    // ========================================================================
    // Vectoring
    // ========================================================================
    vector_source_t vector_source;
    logic           vector_start;
    logic [39:0]    vector_x;
    logic [39:0]    vector_y;
    logic           angle_valid;
    logic [15:0]    angle;

    always_comb begin
        case (vector_source)
            SYMBOL_CORRELATION: begin
                vector_x = correlation_i;
                vector_y = correlation_q;
            end
            STITCH_STEP: begin
                vector_x = stitch_i;
                vector_y = stitch_q;
            end
            default: begin
                vector_x = corr_i;
                vector_y = corr_q;
            end
        endcase
    end

    cordic_vector u_vector (
        .clk         (gated_clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .flush       (abort),
        .start       (vector_start),
        .in_x        (vector_x),
        .in_y        (vector_y),
        .out_valid   (angle_valid),
        .out_angle   (angle)
    );

    // theta = (t7 * 9362 + 32768) >>> 16
    logic signed [15:0] theta_next;

    assign theta_next = 16'((32'(signed'(angle)) * 32'sd9362 + 32'sd32768) >>> 16);

    // ========================================================================
    // Derotation
    // ========================================================================
    logic [15:0] phi;
    logic [15:0] psi;
    logic [9:0]  s1_index;
    logic        pilot_last;

    assign s1_index = mode_correlate ? 10'(s1_subcarrier) : hop_base + 10'(s1_subcarrier);

    cordic_rotate #(
        .TAG_WIDTH (11)
    ) u_rotate (
        .clk         (gated_clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .flush       (abort),
        .in_valid    (s1_valid && mode_send),
        .in_ready    (rotate_ready),
        .in_x        (s1_i),
        .in_y        (s1_q),
        .in_angle    (s1_angle),
        .in_tag      ({s1_last, s1_index}),
        .out_valid   (pilot_valid),
        .out_ready   (pilot_ready),
        .out_x       (pilot_i),
        .out_y       (pilot_q),
        .out_tag     ({pilot_last, pilot_index})
    );

    assign pilot_correlate = mode_correlate;

    // ========================================================================
    // Sequence control
    // ========================================================================
    logic psi_pending;
    logic last_accepted;
    logic estimate_empty;
    logic send_empty;

    assign estimate_empty = (outstanding == '0) && !s1_valid && !operation[0].valid && !operation[1].valid
                          && !partial_operation[0].valid && !partial_operation[1].valid
                          && !product_operation[0].valid && !product_operation[1].valid && !stitch_busy;
    assign send_empty     = (outstanding == '0) && !s1_valid;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            done           <= 1'b0;
            corr_clear     <= 1'b0;
            load_request   <= 1'b0;
            load_hop       <= '0;
            vector_start   <= 1'b0;
            vector_source  <= SYMBOL_CORRELATION;
            hop            <= '0;
            last_hop       <= '0;
            hop_base       <= '0;
            mode_send      <= 1'b0;
            mode_correlate <= 1'b0;
            send_symbol    <= '0;
            group          <= '0;
            group_half     <= 1'b0;
            issue_index    <= '0;
            last_accepted  <= 1'b0;
            psi_pending    <= 1'b0;
            theta          <= '0;
            phi            <= '0;
            psi            <= '0;
            stitch_solve   <= 1'b0;
            rotate_base    <= '0;
        end else if (abort) begin
            state        <= IDLE;
            done         <= 1'b0;
            corr_clear   <= 1'b0;
            load_request <= 1'b0;
            vector_start <= 1'b0;
            stitch_solve <= 1'b0;
        end else begin
            done         <= 1'b0;
            corr_clear   <= 1'b0;
            load_request <= 1'b0;
            vector_start <= 1'b0;
            stitch_solve <= 1'b0;

            // combiner_idle counts only from the cycle after the last pilot
            // was taken, because the combiner lowers it one cycle late
            if (pilot_valid && pilot_ready && pilot_last) begin
                last_accepted <= 1'b1;
            end

            // Send passes: ascending symbol, ascending m
            if (mode_send && issue) begin
                if (issue_index == 4'd11) begin
                    issue_index <= '0;
                    send_symbol <= send_symbol + 4'd1;
                end else begin
                    issue_index <= issue_index + 4'd1;
                end
            end else if (mode_send && skip) begin
                send_symbol <= send_symbol + 4'd1;
            end

            // Estimate pass: a, b, a, b within a pair
            if (!mode_send && issue) begin
                if (issue_paired && !group_half) begin
                    group_half <= 1'b1;
                end else begin
                    group_half <= 1'b0;
                    if (issue_index == 4'd11) begin
                        issue_index <= '0;
                        group       <= group + 3'd1;
                    end else begin
                        issue_index <= issue_index + 4'd1;
                    end
                end
            end

            // Vector results, one source after the other
            if (angle_valid) begin
                case (vector_source)
                    SYMBOL_CORRELATION: theta <= theta_next;
                    STITCH_STEP:        phi <= phi + angle;
                    default: begin
                        psi         <= angle;
                        psi_pending <= 1'b0;
                    end
                endcase
            end

            case (state)
                IDLE: begin
                    if (start) begin
                        state          <= LOAD;
                        load_request   <= 1'b1;
                        load_hop       <= '0;
                        hop            <= '0;
                        hop_base       <= '0;
                        last_hop       <= (num_hops == '0) ? 3'd0 : (num_hops > 4'd8) ? 3'd7 : 3'(num_hops - 4'd1);
                        psi_pending    <= (occasion != '0);
                        phi            <= '0;
                        psi            <= '0;
                    end
                end
                LOAD: begin
                    if (estimate_start) begin
                        state          <= ESTIMATE;
                        mode_send      <= 1'b0;
                        mode_correlate <= 1'b0;
                        group          <= '0;
                        group_half     <= 1'b0;
                        issue_index    <= '0;
                    end
                end
                ESTIMATE: begin
                    if (issue && issue_last) begin
                        state <= SETTLE;
                        if (hop != last_hop) begin
                            load_request <= 1'b1;
                            load_hop     <= hop + 3'd1;
                        end
                    end
                end
                SETTLE: begin
                    // The stitch step is solved while C is vectored
                    if (estimate_empty) begin
                        state         <= VECTOR;
                        vector_start  <= 1'b1;
                        vector_source <= SYMBOL_CORRELATION;
                        stitch_solve  <= 1'b1;
                    end
                end
                VECTOR: begin
                    if (angle_valid) begin
                        state <= (hop == '0) ? PREPARE : STITCH_WAIT;
                    end
                end
                STITCH_WAIT: begin
                    if (stitch_solved) begin
                        state         <= STITCH_VECTOR;
                        vector_start  <= 1'b1;
                        vector_source <= STITCH_STEP;
                    end
                end
                STITCH_VECTOR: begin
                    if (angle_valid) begin
                        state <= PREPARE;
                    end
                end
                PREPARE: begin
                    send_symbol   <= '0;
                    issue_index   <= '0;
                    last_accepted <= 1'b0;
                    if (psi_pending) begin
                        state       <= CLEAR;
                        corr_clear  <= 1'b1;
                        rotate_base <= '0;
                    end else begin
                        state          <= DEROTATE;
                        mode_send      <= 1'b1;
                        mode_correlate <= 1'b0;
                        rotate_base    <= 16'd0 - phi - psi;
                    end
                end
                CLEAR: begin
                    state          <= CORRELATE;
                    mode_send      <= 1'b1;
                    mode_correlate <= 1'b1;
                end
                CORRELATE: begin
                    if (issue && issue_last) begin
                        state <= CORRELATE_WAIT;
                    end
                end
                CORRELATE_WAIT: begin
                    if (last_accepted && combiner_idle) begin
                        state         <= CORRELATE_VECTOR;
                        vector_start  <= 1'b1;
                        vector_source <= OCCASION;
                    end
                end
                CORRELATE_VECTOR: begin
                    if (angle_valid) begin
                        state <= PREPARE;
                    end
                end
                DEROTATE: begin
                    if (issue && issue_last) begin
                        state <= (hop == last_hop) ? FINISH : DRAIN;
                    end
                end
                DRAIN: begin
                    // Every pilot of the hop has entered the rotation
                    if (send_empty) begin
                        state     <= LOAD;
                        mode_send <= 1'b0;
                        hop       <= hop + 3'd1;
                        hop_base  <= hop_base + 10'd72;
                    end
                end
                FINISH: begin
                    if (last_accepted && combiner_idle) begin
                        state <= IDLE;
                        done  <= 1'b1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
