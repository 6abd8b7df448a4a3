// ----------------------------------------------------------------------------
// dm_fifo.sv : demodulator input register and asynchronous FIFO
// ----------------------------------------------------------------------------
module dm_fifo (
    input  logic        clk_dm,
    input  logic        dm_rst_n,
    input  logic        dm_core_rst_n,
    input  logic        dm_link_up,
    input  logic        dm_valid,
    output logic        dm_ready,
    input  logic [15:0] dm_i,
    input  logic [15:0] dm_q,
    input  logic [7:0]  dm_tag,
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic        core_link_up,
    output logic        rd_valid,
    input  logic        rd_pop,
    output logic [39:0] rd_data
);

    function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
        gray_to_binary[3] = gray[3];
        gray_to_binary[2] = ^gray[3:2];
        gray_to_binary[1] = ^gray[3:1];
        gray_to_binary[0] = ^gray[3:0];
    endfunction

    logic [39:0] storage [8];
    logic [3:0]  wr_gray;
    logic [3:0]  rd_gray;

    // ========================================================================
    // Write side (clk_dm)
    // ========================================================================
    logic        accept;
    logic        in_valid;
    logic [39:0] in_data;
    logic        write;
    logic [3:0]  wr_count;
    logic [3:0]  wr_count_next;
    logic [3:0]  rd_gray_synced;
    logic [3:0]  rd_seen;
    logic [3:0]  wr_used;
    logic [3:0]  wr_committed;

    assign accept = dm_valid & dm_ready;

    // Input register
    always_ff @(posedge clk_dm or negedge dm_rst_n) begin
        if (!dm_rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= accept & dm_link_up;
        end
    end

    always_ff @(posedge clk_dm) begin
        if (accept) begin
            in_data <= {dm_tag, dm_i, dm_q};
        end
    end

    // Storage and write pointer
    assign write = in_valid & dm_link_up;

    always_ff @(posedge clk_dm) begin
        if (write) begin
            storage[wr_count[2:0]] <= in_data;
        end
    end

    assign wr_count_next = dm_link_up ? wr_count + {3'b000, write} : 4'd0;

    always_ff @(posedge clk_dm or negedge dm_rst_n) begin
        if (!dm_rst_n) begin
            wr_count <= 4'd0;
            wr_gray  <= 4'd0;
        end else begin
            wr_count <= wr_count_next;
            wr_gray  <= wr_count_next ^ (wr_count_next >> 1);
        end
    end

    // Read pointer from the core
    for (genvar index = 0; index < 4; index++) begin : gen_rd_sync
        sync_2ff u_sync (
            .clk   (clk_dm),
            .rst_n (dm_rst_n),
            .d     (rd_gray[index]),
            .q     (rd_gray_synced[index])
        );
    end

    // A core reset clears the read pointer in several bits at once, and these
    // bits and the core's alive flag may resolve one cycle apart. The extra
    // flop lets dm_link_up fall before any mixed pointer value is compared.
    always_ff @(posedge clk_dm or negedge dm_rst_n) begin
        if (!dm_rst_n) begin
            rd_seen <= 4'd0;
        end else begin
            rd_seen <= gray_to_binary(rd_gray_synced);
        end
    end

    // Ready for the next edge. The element in the input register and the one
    // accepted at this edge are counted, because both are written first.
    assign wr_used      = wr_count - rd_seen;
    assign wr_committed = wr_used + {3'b000, in_valid} + {3'b000, accept};

    // The core reset's own copy closes the port at once, because dm_link_up
    // learns of that reset only through the alive synchronizer
    logic ready_rst_n;

    assign ready_rst_n = dm_rst_n & dm_core_rst_n;

    always_ff @(posedge clk_dm or negedge ready_rst_n) begin
        if (!ready_rst_n) begin
            dm_ready <= 1'b0;
        end else begin
            dm_ready <= dm_link_up & (wr_committed < 4'd8);
        end
    end

    // ========================================================================
    // Read side (clk_core)
    // ========================================================================
    logic       take;
    logic [3:0] rd_count;
    logic [3:0] rd_count_next;
    logic [3:0] wr_gray_synced;
    logic [3:0] wr_seen;

    // Write pointer from the demodulator side
    for (genvar index = 0; index < 4; index++) begin : gen_wr_sync
        sync_2ff u_sync (
            .clk   (clk_core),
            .rst_n (core_rst_n),
            .d     (wr_gray[index]),
            .q     (wr_gray_synced[index])
        );
    end

    // Extra flop for the same reason as rd_seen, so a demodulator reset can't
    // show stale entries before core_link_up falls
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            wr_seen <= 4'd0;
        end else begin
            wr_seen <= gray_to_binary(wr_gray_synced);
        end
    end

    // Output word and read pointer
    assign rd_valid = core_link_up & (rd_count != wr_seen);
    assign rd_data  = storage[rd_count[2:0]];
    assign take     = rd_pop & rd_valid;

    assign rd_count_next = core_link_up ? rd_count + {3'b000, take} : 4'd0;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            rd_count <= 4'd0;
            rd_gray  <= 4'd0;
        end else begin
            rd_count <= rd_count_next;
            rd_gray  <= rd_count_next ^ (rd_count_next >> 1);
        end
    end

endmodule
