// ----------------------------------------------------------------------------
// equalizer_cycles.sv : core cycles the hop equalizer takes for each occasion
// ----------------------------------------------------------------------------
// Bound into every hop_equalizer by tests/bench/run_equalizer_cycles.sh. It
// counts clk cycles from start to done, prints one line for each occasion
// and, at the end of the run, the largest count, with an error when that is
// over +cycle_limit (default 4608, interface specification section 5).
module equalizer_cycles (
    input logic       clk,
    input logic       rst_n,
    input logic       start,
    input logic       done,
    input logic       abort,
    input logic [3:0] occasion,
    input logic [3:0] num_hops,
    input logic       crs
);
    int unsigned count;
    int unsigned largest;
    int unsigned occasions;
    int unsigned limit;
    bit          running;

    initial begin
        if (!$value$plusargs("cycle_limit=%d", limit)) limit = 4608;
        largest = 0;
        occasions = 0;
        running = 0;
    end

    always @(posedge clk) begin
        if (!rst_n || abort) begin
            running <= 0;
        end else if (start) begin
            running <= 1;
            count   <= 1;
        end else if (running) begin
            count <= count + 1;
            if (done) begin
                running   <= 0;
                occasions <= occasions + 1;
                if (count + 1 > largest) largest <= count + 1;
                $display("EQUALIZER occasion %0d hops %0d %s: %0d cycles", occasion, num_hops,
                         crs ? "CRS" : "PRS", count + 1);
            end
        end
    end

    final begin
        $display("EQUALIZER largest %0d cycles over %0d occasions, limit %0d", largest, occasions, limit);
        if (occasions == 0) $display("EQUALIZER FAIL: no occasion was equalized");
        else if (largest > limit) $display("EQUALIZER FAIL: %0d cycles over the limit %0d", largest, limit);
        else $display("EQUALIZER PASS");
    end
endmodule

bind hop_equalizer equalizer_cycles u_equalizer_cycles (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .done     (done),
    .abort    (abort),
    .occasion (occasion),
    .num_hops (num_hops),
    .crs      (crs)
);
