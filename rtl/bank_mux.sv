// ----------------------------------------------------------------------------
// bank_mux.sv : two-stage 8:1 select of capture bank read data
// ----------------------------------------------------------------------------
module bank_mux (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rd_en,
    input  logic [2:0]  rd_bank,
    input  logic [63:0] bank_data [8],
    output logic        out_valid,
    output logic [63:0] out_data
);

    logic        access_valid;
    logic [2:0]  access_bank;
    logic        register_valid;
    logic [2:0]  register_bank;
    logic        row_valid;
    logic        row_north;
    logic [63:0] south_data;
    logic [63:0] north_data;

    // ========================================================================
    // Bank number pipeline
    // ========================================================================
    // Edge 1 is the macro access and edge 2 the register beside the bank
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid   <= 1'b0;
            register_valid <= 1'b0;
        end else begin
            access_valid   <= rd_en;
            register_valid <= access_valid;
        end
    end

    always_ff @(posedge clk) begin
        access_bank   <= rd_bank;
        register_bank <= access_bank;
    end

    // ========================================================================
    // Row select (edge 3)
    // ========================================================================
    // Banks 0 to 3 form the south row and 4 to 7 the north row
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_valid <= 1'b0;
        end else begin
            row_valid <= register_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (register_valid) begin
            row_north <= register_bank[2];
        end
    end

    always_ff @(posedge clk) begin
        if (register_valid & ~register_bank[2]) begin
            south_data <= bank_data[{1'b0, register_bank[1:0]}];
        end
    end

    always_ff @(posedge clk) begin
        if (register_valid & register_bank[2]) begin
            north_data <= bank_data[{1'b1, register_bank[1:0]}];
        end
    end

    // ========================================================================
    // Output select (edge 4)
    // ========================================================================
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= row_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (row_valid) begin
            out_data <= row_north ? north_data : south_data;
        end
    end

    // ========================================================================
    // Read latency check
    // ========================================================================
    logic [3:0] rd_en_history;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en_history <= 4'd0;
        end else begin
            rd_en_history <= {rd_en_history[2:0], rd_en};
            assert (out_valid == rd_en_history[3]) else $error("bank_mux: out_valid does not follow rd_en by 4 edges");
        end
    end

endmodule
