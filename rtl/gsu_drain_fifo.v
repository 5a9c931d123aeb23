// Drain FIFO with a registered output
//
// Beats from the collection register are written to a row of a small
// register file and move to the output register as soon as it is free or
// being taken, so a beat written at edge w is on m_axis after edge w+1. The
// FIFO never checks for room, since the control counts every beat in flight
// against DEPTH + 1 places. The last beat of every ENTRIES is tagged with
// tlast. Each row has its own clock gate in place of a load enable.
`include "gsu_defs.vh"

module gsu_drain_fifo #(
    parameter ENTRIES = `GSU_ENTRIES,
    parameter IDX     = $clog2(ENTRIES),
    parameter DEPTH   = 13
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // collection register
    input  wire         in_valid,
    input  wire [255:0] in_data,

    // drain stream
    output reg          m_axis_tvalid,
    output reg  [255:0] m_axis_tdata,
    output reg          m_axis_tlast,
    input  wire         m_axis_tready,

    // to the control
    output wire         beat_taken,
    output wire         last_taken
);

    localparam LEVEL = $clog2(DEPTH + 1);

    localparam [IDX-1:0] LAST_BEAT = {IDX{1'b1}};

    // one-hot row pointers
    reg [DEPTH-1:0] write_row;
    reg [DEPTH-1:0] read_row;
    reg [LEVEL-1:0] level;
    reg [IDX-1:0]   beat_count;

    wire write_last = beat_count == LAST_BEAT;
    wire load       = (level != {LEVEL{1'b0}}) & (~m_axis_tvalid | m_axis_tready);

    assign beat_taken = m_axis_tvalid & m_axis_tready;
    assign last_taken = beat_taken & m_axis_tlast;

    // rows
    wire [257*DEPTH-1:0] rows;

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : row
            wire        row_clk;
            reg [256:0] row_data;

            gsu_clock_gate u_gate (
                .clk        (clk),
                .enable     (in_valid & write_row[i]),
                .test_enable(scan_en),
                .gated_clk  (row_clk)
            );

            always @(posedge row_clk) begin
                row_data <= {write_last, in_data};
            end

            assign rows[257*i +: 257] = row_data;
        end
    endgenerate

    // read select, AND-OR over the rows
    reg [256:0] head;
    integer     r;

    always @(*) begin
        head = 257'd0;
        for (r = 0; r < DEPTH; r = r + 1)
            head = head | (rows[257*r +: 257] & {257{read_row[r]}});
    end

    always @(posedge clk) begin
        if (load)
            m_axis_tdata <= head[255:0];
    end

    // tlast is reset so that it is never unknown, even with tvalid low
    always @(posedge clk) begin
        if (!rst_n)
            m_axis_tlast <= 1'b0;
        else if (load)
            m_axis_tlast <= head[256];
    end

    // pointers and level
    always @(posedge clk) begin
        if (!rst_n) begin
            write_row     <= {{(DEPTH-1){1'b0}}, 1'b1};
            read_row      <= {{(DEPTH-1){1'b0}}, 1'b1};
            level         <= {LEVEL{1'b0}};
            beat_count    <= {IDX{1'b0}};
            m_axis_tvalid <= 1'b0;
        end else begin
            m_axis_tvalid <= load | (m_axis_tvalid & ~m_axis_tready);
            level         <= level + {{(LEVEL-1){1'b0}}, in_valid} - {{(LEVEL-1){1'b0}}, load};

            if (in_valid)
                write_row <= {write_row[DEPTH-2:0], write_row[DEPTH-1]};

            if (load)
                read_row <= {read_row[DEPTH-2:0], read_row[DEPTH-1]};

            if (in_valid)
                beat_count <= beat_count + 1'b1;
        end
    end

endmodule
