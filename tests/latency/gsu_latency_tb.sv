// Scatter and drain latencies of every bank, measured at the bank pins
`timescale 1ns/1ps

module gsu_latency_tb;

    localparam int RECORDS = 4;
    localparam int WORDS = 4;
    localparam real SKEW = 0.05;

    `include "gsu_tb_common.svh"

    always #0.588 clk = ~clk;

    initial begin
        #3.337;
        forever #5.0 pclk = ~pclk;
    end

    // probes, bank b at bit b (h0 to h3, then v0 to v3)
    wire [7:0] bus_valid = {dut.u_bank_v3.sc_in[0], dut.u_bank_v2.sc_in[0], dut.u_bank_v1.sc_in[0], dut.u_bank_v0.sc_in[0],
                            dut.u_bank_h3.sc_in[0], dut.u_bank_h2.sc_in[0], dut.u_bank_h1.sc_in[0], dut.u_bank_h0.sc_in[0]};
    wire [7:0] bus_update = {dut.u_bank_v3.sc_in[2:1] == 2'd0, dut.u_bank_v2.sc_in[2:1] == 2'd0,
                             dut.u_bank_v1.sc_in[2:1] == 2'd0, dut.u_bank_v0.sc_in[2:1] == 2'd0,
                             dut.u_bank_h3.sc_in[2:1] == 2'd0, dut.u_bank_h2.sc_in[2:1] == 2'd0,
                             dut.u_bank_h1.sc_in[2:1] == 2'd0, dut.u_bank_h0.sc_in[2:1] == 2'd0};
    wire [7:0] input_valid = {dut.u_bank_v3.in_valid, dut.u_bank_v2.in_valid, dut.u_bank_v1.in_valid, dut.u_bank_v0.in_valid,
                              dut.u_bank_h3.in_valid, dut.u_bank_h2.in_valid, dut.u_bank_h1.in_valid, dut.u_bank_h0.in_valid};
    wire [7:0] input_update = {dut.u_bank_v3.in_word[2:1] == 2'd0, dut.u_bank_v2.in_word[2:1] == 2'd0,
                               dut.u_bank_v1.in_word[2:1] == 2'd0, dut.u_bank_v0.in_word[2:1] == 2'd0,
                               dut.u_bank_h3.in_word[2:1] == 2'd0, dut.u_bank_h2.in_word[2:1] == 2'd0,
                               dut.u_bank_h1.in_word[2:1] == 2'd0, dut.u_bank_h0.in_word[2:1] == 2'd0};
    wire [7:0] read_enable = {dut.u_bank_v3.u_array.g_macro[0].u_sram.read_enable,
                              dut.u_bank_v2.u_array.g_macro[0].u_sram.read_enable,
                              dut.u_bank_v1.u_array.g_macro[0].u_sram.read_enable,
                              dut.u_bank_v0.u_array.g_macro[0].u_sram.read_enable,
                              dut.u_bank_h3.u_array.g_macro[0].u_sram.read_enable,
                              dut.u_bank_h2.u_array.g_macro[0].u_sram.read_enable,
                              dut.u_bank_h1.u_array.g_macro[0].u_sram.read_enable,
                              dut.u_bank_h0.u_array.g_macro[0].u_sram.read_enable};
    wire [6:0] read_address [0:7];
    assign read_address[0] = dut.u_bank_h0.u_array.g_macro[0].u_sram.read_address;
    assign read_address[1] = dut.u_bank_h1.u_array.g_macro[0].u_sram.read_address;
    assign read_address[2] = dut.u_bank_h2.u_array.g_macro[0].u_sram.read_address;
    assign read_address[3] = dut.u_bank_h3.u_array.g_macro[0].u_sram.read_address;
    assign read_address[4] = dut.u_bank_v0.u_array.g_macro[0].u_sram.read_address;
    assign read_address[5] = dut.u_bank_v1.u_array.g_macro[0].u_sram.read_address;
    assign read_address[6] = dut.u_bank_v2.u_array.g_macro[0].u_sram.read_address;
    assign read_address[7] = dut.u_bank_v3.u_array.g_macro[0].u_sram.read_address;

    function automatic string bank_name(input int b);
        return $sformatf("%s%0d", b < 4 ? "h" : "v", b % 4);
    endfunction

    int     errors = 0;
    longint cycle = 0;
    longint accept_edge [0:RECORDS-1];
    longint bus_edge [0:7][0:RECORDS-1];
    longint read_edge [0:7][0:WORDS-1];
    int     bus_count [0:7];
    int     loaded_count [0:7];
    int     accepted = 0;
    bit     draining = 1'b0;
    longint first_beat_edge = -1;
    longint close_edge = -1;

    function automatic void fail(input string message);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    // Sampling at each edge sees the values before it, so a flop that
    // loads at edge e has its D input high when sampled at e.
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (s_axis_tvalid && s_axis_tready) begin
            if (accepted < RECORDS) accept_edge[accepted] = cycle;
            if (s_axis_tlast) close_edge = cycle;
            accepted++;
        end
        for (int b = 0; b < 8; b++) begin
            if (rst_n && bus_valid[b] && bus_update[b] && !draining) begin
                if (bus_count[b] < RECORDS) bus_edge[b][bus_count[b]] = cycle;
                bus_count[b]++;
            end
            if (rst_n && input_valid[b] && input_update[b] && !draining) begin
                loaded_count[b]++;
                if (loaded_count[b] > bus_count[b])
                    fail($sformatf("bank %s input register loaded without a bus word", bank_name(b)));
            end
            if (draining && read_enable[b] && read_address[b] < WORDS && read_edge[b][read_address[b]] < 0)
                read_edge[b][read_address[b]] = cycle;
        end
        if (draining && m_axis_tvalid && first_beat_edge < 0)
            first_beat_edge = cycle;
    end

    task automatic apb_write(input [11:0] addr, input [31:0] data);
        @(posedge pclk);
        #(SKEW);
        psel = 1'b1;
        pwrite = 1'b1;
        paddr = addr;
        pwdata = data;
        @(posedge pclk);
        #(SKEW);
        penable = 1'b1;
        do @(posedge pclk); while (!pready);
        if (pslverr) fail($sformatf("write to %03h: pslverr", addr));
        #(SKEW);
        psel = 1'b0;
        penable = 1'b0;
    endtask

    // one record in group 0, level 0
    task automatic send(input [27:0] x, input bit last);
        #(SKEW);
        s_axis_tvalid = 1'b1;
        s_axis_tdata = {8'd0, 16'h3C00, 16'h4000, 4'd0, 28'h0123456, 28'h7654321, x};
        s_axis_tlast = last;
        do @(posedge clk); while (!s_axis_tready);
        #(SKEW);
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
    endtask

    int scatter_latency [0:7];
    int drain_latency [0:7];
    int limit;

    initial begin
        for (int b = 0; b < 8; b++) begin
            bus_count[b] = 0;
            loaded_count[b] = 0;
            for (int w = 0; w < WORDS; w++) read_edge[b][w] = -1;
        end
        #60.0;
        rst_n = 1'b1;
        presetn = 1'b1;

        apb_write(12'h00C, 32'd0);
        for (int l = 0; l < 4; l++) apb_write(12'h010 + 12'(4 * l), 32'd4);
        apb_write(12'h004, 32'd1);
        apb_write(12'h004, 32'd3);
        limit = 0;
        while (!s_axis_tready) begin
            @(posedge clk);
            if (++limit > 10000) begin
                $display("LATENCY FAIL: s_axis_tready never rose");
                $finish;
            end
        end

        // scatter: a few records, far enough apart to pair them with bus words
        for (int r = 0; r < RECORDS; r++) begin
            send(28'h0100000 * (r + 1), r == RECORDS - 1);
            if (r < RECORDS - 1) repeat (12) @(posedge clk);
        end
        repeat (10) @(posedge clk);
        draining = 1'b1;
        repeat (80) @(posedge clk);

        for (int b = 0; b < 8; b++) begin
            if (bus_count[b] != RECORDS) fail($sformatf("bank %s saw %0d updates, expected %0d", bank_name(b), bus_count[b], RECORDS));
            scatter_latency[b] = int'(bus_edge[b][0] - accept_edge[0]);
            for (int r = 0; r < RECORDS; r++)
                if (bus_edge[b][r] - accept_edge[r] != scatter_latency[b])
                    fail($sformatf("bank %s record %0d: %0d cycles, not %0d", bank_name(b), r,
                                   bus_edge[b][r] - accept_edge[r], scatter_latency[b]));
            if (loaded_count[b] != RECORDS) fail($sformatf("bank %s input register loaded %0d times", bank_name(b), loaded_count[b]));
        end

        // drain: word w holds entries 2w and 2w+1, so beat 2w leaves 2w cycles after beat 0
        if (first_beat_edge < 0) fail("no drain beat");
        for (int b = 0; b < 8; b++) begin
            drain_latency[b] = int'(first_beat_edge - 1 - read_edge[b][0]);
            for (int w = 0; w < WORDS; w++) begin
                if (read_edge[b][w] < 0) fail($sformatf("bank %s: no read of word %0d", bank_name(b), w));
                else if (first_beat_edge - 1 + 2 * w - read_edge[b][w] != drain_latency[b])
                    fail($sformatf("bank %s word %0d: %0d cycles, not %0d", bank_name(b), w,
                                   first_beat_edge - 1 + 2 * w - read_edge[b][w], drain_latency[b]));
            end
        end

        $display("bank  record to input register  SRAM read to m_axis_tdata");
        for (int b = 0; b < 8; b++)
            $display("%s    after edge t+%0d (%0d registers)    after edge t+%0d", bank_name(b),
                     scatter_latency[b], scatter_latency[b] + 1, drain_latency[b]);
        $display("closing record to beat 0: after edge t+%0d", first_beat_edge - 1 - close_edge);

        for (int b = 0; b < 8; b++) begin
            if (scatter_latency[b] != 6) fail($sformatf("bank %s: record reaches the input register after edge t+%0d, not t+6", bank_name(b), scatter_latency[b]));
            if (drain_latency[b] > 6) fail($sformatf("bank %s: SRAM read reaches m_axis_tdata after edge t+%0d, more than t+6", bank_name(b), drain_latency[b]));
            if (drain_latency[b] != drain_latency[0]) fail($sformatf("bank %s: drain latency differs from bank h0", bank_name(b)));
        end
        if (first_beat_edge - 1 - close_edge != 30) fail("beat 0 not after edge t+30 of the closing record");

        if (errors == 0) $display("LATENCY PASS");
        else $display("LATENCY FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #20000.0;
        $display("LATENCY FAIL: watchdog");
        $finish;
    end

endmodule
