// Scan flush of every chain of the netlist of cpb, or of cpb8 with CPB8 defined, in shift mode.
`ifdef CPB8
`define CHECKED_BLOCK cpb8
`else
`define CHECKED_BLOCK cpb
`endif
`timescale 1ns/10ps

module scan_flush_tb;

    localparam CHAINS = 8;
    localparam WINDOW = 64;
    localparam MAX_LENGTH = 4096;
    localparam PERIOD = 10.0;

    reg clk = 1'b0;
    reg reset_n = 1'b0;
    reg [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    wire out_valid;
    wire out_start;
    wire [79:0] out_data;
    wire reg_ack;
    wire [31:0] reg_rdata;

    // Both clocks run together at the shift period, as in the shift mode's constraints.
    always #(PERIOD / 2) clk = ~clk;

    `CHECKED_BLOCK dut (
        .clk_core(clk),
        .rst_core_n(reset_n),
        .clk_reg(clk),
        .rst_reg_n(reset_n),
        .pred0_valid(1'b0),
        .pred0_data(160'd0),
        .pred1_valid(1'b0),
        .pred1_data(160'd0),
        .pred_start(1'b0),
        .pred_desc(48'd0),
        .intra_valid(1'b0),
        .intra_data(80'd0),
        .out_valid(out_valid),
        .out_start(out_start),
        .out_data(out_data),
        .reg_req(1'b0),
        .reg_write(1'b0),
        .reg_addr(6'd0),
        .reg_wdata(32'd0),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .scan_en(1'b1),
        .scan_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    integer lengths [CHAINS];
    integer longest;
    integer cycles;
        reg observed [CHAINS][MAX_LENGTH + 2 * WINDOW];

    // CHAIN LENGTHS
    // The flow's chain record gives one line per chain: "chain K length N".
    task automatic read_chains;
        string path;
        integer handle;
        integer chain;
        integer length;
        integer found;
        for (chain = 0; chain < CHAINS; chain++) begin
            lengths[chain] = -1;
        end
        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "scan_flush: no +chains=FILE");
        end
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $fatal(1, "scan_flush: cannot read %s", path);
        end
        while (!$feof(handle)) begin
            found = $fscanf(handle, "chain %d length %d\n", chain, length);
            if (found != 2) begin
                break;
            end
            if (chain < 0 || chain >= CHAINS || length < 1 || length > MAX_LENGTH) begin
                $fatal(1, "scan_flush: bad line in %s: chain %0d length %0d", path, chain, length);
            end
            lengths[chain] = length;
        end
        $fclose(handle);
        for (chain = 0; chain < CHAINS; chain++) begin
            if (lengths[chain] < 0) begin
                $fatal(1, "scan_flush: %s has no length for chain %0d", path, chain);
            end
        end
    endtask

    // PATTERN
    // 0011 repeated, with a marker that no shift by a multiple of four reproduces.
    function automatic reg bit_at(integer index);
        integer marker;
        marker = index - 16;
        if (marker >= 0 && marker < 8) begin
            return 8'b1110_1000 >> (7 - marker);
        end
        return (index % 4) >= 2;
    endfunction

    // The bit that leaves a chain of the given length and inversion at a cycle, or x before it is filled.
    function automatic reg expected_at(integer index, integer length, reg inverted);
        if (index < length - 1) begin
            return 1'bx;
        end
        return bit_at(index - length + 1) ^ inverted;
    endfunction

    // Each chain is compared over the first bits that leave it, so that the marker is always among them.
    function automatic integer mismatches(integer chain, integer length, reg inverted);
        integer index;
        integer count;
        count = 0;
        for (index = length - 1; index < length - 1 + WINDOW; index++) begin
            if (observed[chain][index] !== expected_at(index, length, inverted)) begin
                count++;
            end
        end
        return count;
    endfunction

    integer chain;
    integer index;
    integer failures;
    integer length;
    integer found_length;
    reg found_inversion;
    integer polarity;
    reg inverted;

    initial begin
        read_chains();
        longest = 0;
        for (chain = 0; chain < CHAINS; chain++) begin
            if (lengths[chain] > longest) begin
                longest = lengths[chain];
            end
        end
        cycles = longest + 2 * WINDOW;

        // RESET
        // Both resets pulse once, then shift runs with them released.
        repeat (3) @(negedge clk);
        reset_n = 1'b1;
        repeat (2) @(negedge clk);

        // SHIFT
        for (index = 0; index < cycles; index++) begin
            for (chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = bit_at(index);
            end
            @(posedge clk);
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain++) begin
                observed[chain][index] = scan_out[chain];
            end
        end

        // COMPARE
        // Every scan flop inverts on QN, so a chain of odd length inverts.
        failures = 0;
        for (chain = 0; chain < CHAINS; chain++) begin
            length = lengths[chain];
            inverted = length % 2;
            if (mismatches(chain, length, inverted) == 0) begin
                $display("scan_flush: chain %0d flushes, length %0d, %s", chain, length,
                         inverted ? "inverted" : "true");
                continue;
            end
            failures++;
            found_length = 0;
            for (index = 1; index <= cycles - WINDOW + 1 && found_length == 0; index++) begin
                for (polarity = 0; polarity < 2 && found_length == 0; polarity++) begin
                    if (mismatches(chain, index, polarity) == 0) begin
                        found_length = index;
                        found_inversion = polarity;
                    end
                end
            end
            if (found_length) begin
                $display("scan_flush: chain %0d FAILS: expected length %0d %s, flushes as length %0d %s", chain,
                         length, inverted ? "inverted" : "true", found_length, found_inversion ? "inverted" : "true");
            end else begin
                $display("scan_flush: chain %0d FAILS: expected length %0d %s, does not flush (%0d of %0d bits wrong)",
                         chain, length, inverted ? "inverted" : "true", mismatches(chain, length, inverted), WINDOW);
            end
        end

        if (failures) begin
            $error("scan_flush: %0d of %0d chains fail", failures, CHAINS);
        end else begin
            $display("scan_flush: all %0d chains flush", CHAINS);
        end
        $finish;
    end

endmodule
