// One slice of the delay buffer in scan flops, in place of a 64 x 64 register-file macro.
module cpb_buffer_ram (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        write_enable,   // a column is written at the end of this cycle
    input  wire [5:0]  write_address,
    input  wire [63:0] write_data,
    input  wire        read_enable,    // the entry read at the end of this cycle holds an output column
    input  wire [5:0]  read_address,
    output wire [63:0] read_data
);

    // The read trails the write by 27 cycles, and two columns written 2 to 30 cycles apart differ in address bits 4:1
    localparam ENTRIES = 16;

    wire [3:0] write_index = write_address[4:1];
    wire [3:0] read_index = read_address[4:1];

    wire [64*ENTRIES-1:0] stored;
    wire                  read_clk;

    reg [63:0] selected;
    reg [63:0] read_register;

    genvar entry;

    // ENTRIES
    // Each entry's flops run only in a cycle that writes it; no entry is reset, since the valid bit of each column
    // travels beside the buffer.
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : entries
            wire       entry_clk;
            reg [63:0] data;

            cpb_clock_gate write_gate (
                .clk         (clk),
                .enable      (write_enable & (write_index == entry)),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= write_data;
            end

            assign stored[64*entry +: 64] = data;
        end
    endgenerate

    // READ
    // The read-data flops run only for an output column, as the macro's read clock did, and hold their data
    // otherwise.
    always @* begin
        selected = stored[64*read_index +: 64];
    end

    cpb_clock_gate read_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        read_register <= selected;
    end

    assign read_data = read_register;

`ifndef SYNTHESIS
    // READ-SIDE CHECK
    // Border and padding columns are written and never read, and a core reset drops the columns in flight, so an
    // entry may be overwritten before it is read. In every cycle whose read enable is high the entry read must
    // instead have been written exactly 27 cycles before, from the same 6-bit address. No reset is needed: an entry
    // that was never written fails the check if it is read. A failure is fatal, because the four-state simulator
    // runs on after an $error.
    localparam READ_DELAY = 27;

    integer cycle = 0;
    integer written_cycle [0:ENTRIES-1];
    reg [5:0] written_address [0:ENTRIES-1];
    integer index;

    initial begin
        for (index = 0; index < ENTRIES; index = index + 1) begin
            written_cycle[index] = -1000;
            written_address[index] = 6'd0;
        end
    end

    always @(posedge clk) begin
        if (read_enable === 1'b1 && test_enable === 1'b0) begin
            if (written_cycle[read_index] != cycle - READ_DELAY || written_address[read_index] !== read_address) begin
                $fatal(1, "buffer slice %m: entry %0d read at address %0d in cycle %0d was last written at address %0d in cycle %0d, not %0d cycles before",
                       read_index, read_address, cycle, written_address[read_index], written_cycle[read_index],
                       READ_DELAY);
            end
        end
        if (write_enable === 1'b1) begin
            written_cycle[write_index] <= cycle;
            written_address[write_index] <= write_address;
        end
        cycle <= cycle + 1;
    end
`endif

endmodule
