// Four-state start of the netlist of cpb, or of cpb8 with CPB8 defined: outputs known after reset, data known
// once qualified.
`ifdef CPB8
`define CHECKED_BLOCK cpb8
`else
`define CHECKED_BLOCK cpb
`endif
`timescale 1ns/1ps

module x_check_tb;

    localparam CORE_HALF = 0.4445;
    localparam REG_HALF = 2.0;
    localparam ID_VALUE = 32'h43504201;
    localparam COLUMNS = 10;
`ifdef CPB8
    localparam SPACING = 1;                 // the 8-lane block takes a column every cycle
`else
    localparam SPACING = 2;                 // the 4-lane block takes a column every two cycles
`endif
    localparam OUTPUT_COLUMNS = 8;
    localparam OUTPUT_WAIT = 60;
    localparam ACK_WAIT = 40;

    reg clk_core = 1'b0;
    reg clk_reg = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_reg_n = 1'b0;

    reg pred0_valid = 1'b0;
    reg pred1_valid = 1'b0;
    reg pred_start = 1'b0;
    reg [159:0] pred0_data = '0;
    reg [159:0] pred1_data = '0;
    reg [47:0] pred_desc = '0;

    reg reg_req = 1'b0;
    reg reg_write = 1'b0;
    reg [5:0] reg_addr = '0;

    wire out_valid;
    wire out_start;
    wire [79:0] out_data;
    wire reg_ack;
    wire [31:0] reg_rdata;
    wire [7:0] scan_out;

    always #(CORE_HALF) clk_core = ~clk_core;
    always #(REG_HALF) clk_reg = ~clk_reg;

    `CHECKED_BLOCK dut (
        .clk_core(clk_core),
        .rst_core_n(rst_core_n),
        .clk_reg(clk_reg),
        .rst_reg_n(rst_reg_n),
        .pred0_valid(pred0_valid),
        .pred0_data(pred0_data),
        .pred1_valid(pred1_valid),
        .pred1_data(pred1_data),
        .pred_start(pred_start),
        .pred_desc(pred_desc),
        .intra_valid(1'b0),
        .intra_data(80'd0),
        .out_valid(out_valid),
        .out_start(out_start),
        .out_data(out_data),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(32'd0),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .scan_en(1'b0),
        .scan_mode(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    integer failures = 0;
    integer core_edges = 0;
    integer reg_edges = 0;
    integer output_columns = 0;
    integer unknown_controls = 0;
    integer unknown_acks = 0;

    // CONTROL OUTPUTS
    // Both resets are asserted from time zero, so outputs count from the first edge of their clock.
    always @(negedge clk_core) begin
        if (core_edges >= 1 && $isunknown({out_valid, out_start})) begin
            if (unknown_controls < 5) begin
                $display("x_check: out_valid %b out_start %b after core edge %0d", out_valid, out_start, core_edges);
            end
            unknown_controls++;
        end
        if (out_valid === 1'b1) begin
            output_columns++;
            if ($isunknown(out_data)) begin
                $display("x_check: out_data %h in output column %0d", out_data, output_columns);
                failures++;
            end
        end
    end

    always @(negedge clk_reg) begin
        if (reg_edges >= 1 && $isunknown(reg_ack)) begin
            if (unknown_acks < 5) begin
                $display("x_check: reg_ack %b after register-port edge %0d", reg_ack, reg_edges);
            end
            unknown_acks++;
        end
    end

    always @(posedge clk_core) core_edges++;
    always @(posedge clk_reg) reg_edges++;

    // BLOCK
    // One 8x8 luma block, averaged compound with refinement, sent once both domains are out of reset
    function automatic [15:0] sample(integer stream, integer column, integer row);
        return 16'(((stream * 5 + column * 3 + row * 7) % 64) * 12 + 200);
    endfunction

    task automatic send_block;
        integer column;
        integer row;
        repeat (4) @(posedge clk_core);
        for (column = 0; column < COLUMNS; column++) begin
            pred0_valid <= 1'b1;
            pred1_valid <= 1'b1;
            pred_start <= column == 0;
            pred_desc <= column == 0 ? 48'h0000_0000_0824 : 48'd0;
            for (row = 0; row < 10; row++) begin
                pred0_data[16*row +: 16] <= sample(0, column, row);
                pred1_data[16*row +: 16] <= sample(1, column, row);
            end
            @(posedge clk_core);
            pred0_valid <= 1'b0;
            pred1_valid <= 1'b0;
            pred_start <= 1'b0;
            repeat (SPACING - 1) @(posedge clk_core);
        end
        pred0_valid <= 1'b0;
        pred1_valid <= 1'b0;
        pred_start <= 1'b0;
        repeat (OUTPUT_WAIT) @(posedge clk_core);
    endtask

    // FIRST READ
    task automatic read_id;
        integer wait_edges;
        repeat (2) @(posedge clk_reg);
        reg_write <= 1'b0;
        reg_addr <= 6'h00;
        reg_req <= 1'b1;
        for (wait_edges = 0; wait_edges < ACK_WAIT && reg_ack !== 1'b1; wait_edges++) begin
            @(posedge clk_reg);
        end
        if (reg_ack !== 1'b1) begin
            $display("x_check: no reg_ack within %0d register-port cycles", ACK_WAIT);
            failures++;
        end else if ($isunknown(reg_rdata)) begin
            $display("x_check: reg_rdata %h at the first read", reg_rdata);
            failures++;
        end else begin
            $display("x_check: first read of ID gives %h%s", reg_rdata, reg_rdata == ID_VALUE ? "" : ", not the ID");
        end
        reg_req <= 1'b0;
        for (wait_edges = 0; wait_edges < ACK_WAIT && reg_ack !== 1'b0; wait_edges++) begin
            @(posedge clk_reg);
        end
    endtask

    initial begin
        // RESET
        repeat (8) @(posedge clk_core);
        rst_core_n <= 1'b1;
        repeat (2) @(posedge clk_reg);
        rst_reg_n <= 1'b1;

        fork
            send_block();
            read_id();
        join

        if (unknown_controls) begin
            $display("x_check: %0d samples of out_valid or out_start unknown", unknown_controls);
            failures++;
        end
        if (unknown_acks) begin
            $display("x_check: %0d samples of reg_ack unknown", unknown_acks);
            failures++;
        end
        if (output_columns != OUTPUT_COLUMNS) begin
            $display("x_check: %0d output columns, not %0d", output_columns, OUTPUT_COLUMNS);
            failures++;
        end
        if (failures) begin
            $error("x_check: %0d failures", failures);
        end else begin
            $display("x_check: no unknown output after reset, %0d output columns known", output_columns);
        end
        $finish;
    end

endmodule
