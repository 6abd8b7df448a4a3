// ----------------------------------------------------------------------------
// capture_writer.sv : stores demodulator elements into the capture banks
// ----------------------------------------------------------------------------
module capture_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        abort,
    input  logic        arm,
    input  logic [3:0]  num_hops,
    output logic        done,
    input  logic        fifo_valid,
    output logic        fifo_pop,
    input  logic [39:0] fifo_data,
    output logic [7:0]  wr_en,
    output logic [8:0]  wr_addr,
    output logic [63:0] wr_data,
    output logic [63:0] wr_mask [8]
);

    localparam logic [3:0] LAST_SYMBOL      = 4'd13;
    localparam logic [6:0] LAST_SUBCARRIER  = 7'd71;
    localparam logic [6:0] SUBCARRIER_LIMIT = 7'd72;

    logic        armed;
    logic        started;
    logic [2:0]  last_hop;
    logic        element_valid;
    logic [7:0]  element_tag;
    logic        tag_zero;
    logic        previous_zero;
    logic [15:0] element_i;
    logic [15:0] element_q;
    logic [7:0]  run_tag;
    logic [6:0]  run_subcarrier;
    logic [31:0] write_word;
    logic [7:0]  write_odd;
    logic        write_last;

    // ========================================================================
    // Idle clock gate
    // ========================================================================
    logic wake;
    logic gated_clk;

    // Every popped element is clocked in, so that the tag before it is known
    assign wake = arm | abort | fifo_valid | element_valid | (|wr_en) | write_last | done;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (wake),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // ========================================================================
    // FIFO read
    // ========================================================================
    // Every element is popped, one a cycle, and only an armed writer keeps it
    assign fifo_pop = fifo_valid;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            element_valid <= 1'b0;
        end else begin
            element_valid <= fifo_valid & armed & ~abort;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (fifo_valid) begin
            {element_tag, element_i, element_q} <= fifo_data;
        end
    end

    // Hop 0, symbol 0 flags of each element and of the one before it
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_zero      <= 1'b0;
            previous_zero <= 1'b0;
        end else if (fifo_valid) begin
            tag_zero      <= (fifo_data[39:32] == 8'h00);
            previous_zero <= tag_zero;
        end
    end

    // ========================================================================
    // Subcarrier count and address
    // ========================================================================
    logic [3:0] hop;
    logic [3:0] symbol;
    logic       opening;
    logic       taken;
    logic [6:0] subcarrier;
    logic       in_grid;
    logic       store;
    logic       store_last;
    logic [8:0] address;

    assign hop    = element_tag[7:4];
    assign symbol = element_tag[3:0];

    // Capture opens on the first element of a run of hop 0, symbol 0, so an
    // arm that lands inside such a run can't store it at a shifted position
    assign opening = ~started & tag_zero & ~previous_zero;
    assign taken   = element_valid & armed & (started | opening);

    // The count stops at 72 so that a long run never wraps back into the grid
    always_comb begin
        if (!started || element_tag != run_tag) begin
            subcarrier = 7'd0;
        end else if (run_subcarrier == SUBCARRIER_LIMIT) begin
            subcarrier = SUBCARRIER_LIMIT;
        end else begin
            subcarrier = run_subcarrier + 7'd1;
        end
    end

    assign in_grid    = ~hop[3] & (hop[2:0] <= last_hop) & (symbol <= LAST_SYMBOL) & (subcarrier != SUBCARRIER_LIMIT);
    assign store      = taken & in_grid & ~abort;
    assign store_last = store & (hop[2:0] == last_hop) & (symbol == LAST_SYMBOL) & (subcarrier == LAST_SUBCARRIER);

    // Word address (72 * symbol + subcarrier) >> 1
    assign address = {symbol, 5'd0} + {3'd0, symbol, 2'd0} + {3'd0, subcarrier[6:1]};

    always_ff @(posedge gated_clk) begin
        if (taken) begin
            run_tag        <= element_tag;
            run_subcarrier <= subcarrier;
        end
    end

    // ========================================================================
    // Capture state
    // ========================================================================
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            armed   <= 1'b0;
            started <= 1'b0;
        end else if (abort) begin
            armed   <= 1'b0;
            started <= 1'b0;
        end else if (arm) begin
            armed   <= 1'b1;
            started <= 1'b0;
        end else if (store_last) begin
            armed   <= 1'b0;
            started <= 1'b0;
        end else if (taken) begin
            started <= 1'b1;
        end
    end

    // HOPS of 0 counts as 1 and above 8 as 8
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_hop <= 3'd0;
        end else if (arm) begin
            if (num_hops == 4'd0) begin
                last_hop <= 3'd0;
            end else if (num_hops[3]) begin
                last_hop <= 3'd7;
            end else begin
                last_hop <= num_hops[2:0] - 3'd1;
            end
        end
    end

    // ========================================================================
    // Bank write
    // ========================================================================
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en      <= 8'd0;
            write_last <= 1'b0;
            done       <= 1'b0;
        end else begin
            wr_en      <= store ? 8'd1 << hop[2:0] : 8'd0;
            write_last <= store_last;
            done       <= write_last & ~abort;
        end
    end

    // Element data into the write register
    always_ff @(posedge gated_clk) begin
        if (store) begin
            wr_addr    <= address;
            write_word <= {element_i, element_q};
        end
    end

    assign wr_data = {write_word, write_word};

    // One mask register for each bank, loaded only for that bank's writes.
    // A single one drove 512 mask pins along the whole block and missed
    // setup by 2.3 ns at global route. Equal copies would be merged in
    // synthesis.
    always_ff @(posedge gated_clk) begin
        for (int bank = 0; bank < 8; bank++) begin
            if (store && hop[2:0] == 3'(bank)) begin
                write_odd[bank] <= subcarrier[0];
            end
        end
    end

    for (genvar bank = 0; bank < 8; bank++) begin : gen_mask
        assign wr_mask[bank] = {{32{write_odd[bank]}}, {32{~write_odd[bank]}}};
    end

endmodule
