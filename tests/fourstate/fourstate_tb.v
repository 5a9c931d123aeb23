// Control outputs of gsu_top from power-up with every register unknown
`timescale 1ns/1ps

module fourstate_watch #(
    parameter NAME  = "output",
    parameter CLOCK = "clk",
    parameter WIDTH = 1
) (
    input wire             clock,
    input wire [WIDTH-1:0] value,
    input wire             checking
);

    integer cycle = 0;
    integer known_from = -1;
    real    known_ns = 0.0;
    integer unknown = 0;
    integer checked = 0;
    real    first_unknown_ns = -1.0;
    reg [WIDTH-1:0] unknown_bits = {WIDTH{1'b0}};
    integer index;

    // the cycle that starts the last known stretch
    always @(negedge clock) begin
        cycle = cycle + 1;
        if (^value === 1'bx) begin
            known_from = -1;
            if (checking) begin
                unknown = unknown + 1;
                for (index = 0; index < WIDTH; index = index + 1)
                    if (value[index] !== 1'b0 && value[index] !== 1'b1)
                        unknown_bits[index] = 1'b1;
                if (first_unknown_ns < 0.0)
                    first_unknown_ns = $realtime;
            end
        end else if (known_from < 0) begin
            known_from = cycle;
            known_ns = $realtime;
        end
        if (checking)
            checked = checked + 1;
    end

    task report;
        $display("FOURSTATE %0s clock=%0s known_from=%0d known_ns=%0.3f unknown=%0d checked=%0d first_unknown_ns=%0.3f unknown_bits=%b",
                 NAME, CLOCK, known_from, known_ns, unknown, checked, first_unknown_ns, unknown_bits);
    endtask

endmodule

module fourstate_tb;

    // Both resets last the minimum of 4 pclk cycles (Resets in the interface
    // document). Checking starts 4 pclk cycles after the release, which
    // covers both synchronizers and the first registered output.
    localparam real    RESET_NS = 40.0;
    localparam real    SETTLE_NS = 40.0;
    localparam integer CHECK_PCLKS_DEFAULT = 3000;

    `include "gsu_tb_common.svh"

    reg          checking = 1'b0;
    integer      check_pclks;

    // clocks, pclk at a phase unrelated to clk
    always #0.588 clk = ~clk;

    initial begin
        #3.337;
        forever #5.0 pclk = ~pclk;
    end

    fourstate_watch #(.NAME("s_axis_tready"), .CLOCK("clk")) u_tready (clk, s_axis_tready, checking);
    fourstate_watch #(.NAME("m_axis_tvalid"), .CLOCK("clk")) u_tvalid (clk, m_axis_tvalid, checking);
    fourstate_watch #(.NAME("m_axis_tlast"), .CLOCK("clk")) u_tlast (clk, m_axis_tlast, checking);
    fourstate_watch #(.NAME("pready"), .CLOCK("pclk")) u_pready (pclk, pready, checking);
    fourstate_watch #(.NAME("pslverr"), .CLOCK("pclk")) u_pslverr (pclk, pslverr, checking);
    fourstate_watch #(.NAME("scan_out"), .CLOCK("clk"), .WIDTH(9)) u_scan_out (clk, scan_out, checking);

    initial begin
        if (!$value$plusargs("check_pclks=%d", check_pclks))
            check_pclks = CHECK_PCLKS_DEFAULT;
        #(RESET_NS);
        rst_n = 1'b1;
        presetn = 1'b1;
        #(SETTLE_NS);
        checking = 1'b1;
        repeat (check_pclks) @(posedge pclk);
        checking = 1'b0;
        $display("FOURSTATE release_ns=%0.3f check_from_ns=%0.3f check_to_ns=%0.3f",
                 RESET_NS, RESET_NS + SETTLE_NS, $realtime);
        u_tready.report;
        u_tvalid.report;
        u_tlast.report;
        u_pready.report;
        u_pslverr.report;
        u_scan_out.report;
        $display("FOURSTATE done");
        $finish;
    end

endmodule
