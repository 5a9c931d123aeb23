// Smoke test of gsu_top: latencies, drain pacing, clear and counters
`timescale 1ps / 1ps
`include "gsu_defs.vh"

module gsu_top_smoke_tb;

    localparam ENTRIES = `GSU_ENTRIES;
    localparam IDX     = $clog2(ENTRIES);
    localparam HASH    = IDX - 2;
    localparam WORD    = 74 + IDX;
    localparam DEPTH   = 13;

    `include "gsu_tb_common.svh"

    always #588 clk = ~clk;
    always #5000 pclk = ~pclk;

    // bank buses
    wire [WORD-1:0] bank_bus [0:7];

    assign bank_bus[0] = dut.u_bank_h0.sc_in;
    assign bank_bus[1] = dut.u_bank_h1.sc_in;
    assign bank_bus[2] = dut.u_bank_h2.sc_in;
    assign bank_bus[3] = dut.u_bank_h3.sc_in;
    assign bank_bus[4] = dut.u_bank_v0.sc_in;
    assign bank_bus[5] = dut.u_bank_v1.sc_in;
    assign bank_bus[6] = dut.u_bank_v2.sc_in;
    assign bank_bus[7] = dut.u_bank_v3.sc_in;

`ifndef REAL_BANK
    wire [7:0] bank_input_valid = {dut.u_bank_v3.in_word[0], dut.u_bank_v2.in_word[0],
                                   dut.u_bank_v1.in_word[0], dut.u_bank_v0.in_word[0],
                                   dut.u_bank_h3.in_word[0], dut.u_bank_h2.in_word[0],
                                   dut.u_bank_h1.in_word[0], dut.u_bank_h0.in_word[0]};
    longint input_seen [0:7];
`endif

    integer errors = 0;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            $display("ERROR at edge %0d: %s", edge_count, message);
            if (errors > 20)
                $fatal(1, "too many errors");
        end
    endtask

    // configuration seen by the reference
    bit [1:0] model_group;
    bit [4:0] model_scale [0:3];
    bit       model_discard = 1'b0;

    // reference scatter function
    function automatic bit [IDX-1:0] corner_entry(input bit [27:0] x, input bit [27:0] y, input bit [27:0] z,
                                                  input bit [1:0] level, input int bank,
                                                  output bit [2:0] offset, output bit [35:0] fractions);
        int unsigned r;
        bit [31:0] grid [0:2];
        bit [31:0] corner [0:2];
        bit [27:0] position [0:2];
        bit [63:0] h;
        begin
            r = model_scale[level];
            position[0] = x;
            position[1] = y;
            position[2] = z;
            for (int a = 0; a < 3; a++) begin
                grid[a] = position[a] >> (28 - r);
                fractions[12*a +: 12] = (position[a] >> (16 - r)) & 12'hFFF;
                offset[a] = bank[a] ^ grid[a][0];
                corner[a] = grid[a] + offset[a];
                if (corner[a][0] != bank[a])
                    $fatal(1, "reference steering");
            end
            h = (64'(corner[0] >> 1)) ^ (64'(corner[1] >> 1) * 64'd2654435761) ^ (64'(corner[2] >> 1) * 64'd805459861);
            corner_entry = {level, h[HASH-1:0]};
        end
    endfunction

    // expected bank contents, stand-in sums or touched entries
    bit [31:0] expected [0:7][0:ENTRIES-1];
    bit        touched  [0:7][0:ENTRIES-1];

    task automatic clear_model();
        for (int b = 0; b < 8; b++)
            for (int e = 0; e < ENTRIES; e++) begin
                expected[b][e] = 32'd0;
                touched[b][e] = 1'b0;
            end
    endtask

    // records
    typedef struct {
        bit [127:0] data;
        bit         last;
        int         gap;
    } record_t;

    record_t records [$];

    longint edge_count = 0;
    longint accepted = 0;
    longint scattered = 0;
    longint dropped = 0;
    longint merges = 0;
    longint last_accept_edge = 0;
    longint close_edge = 0;
    bit     closed = 1'b0;

    longint    recent_edge  [0:7][$];
    bit [IDX-1:0] recent_entry [0:7][$];

    function automatic bit [127:0] make_record(input bit [1:0] local_level, input bit in_group);
        bit [27:0] position [0:2];
        bit [3:0]  level;
        bit [15:0] gradient [0:1];
        int unsigned r;
        begin
            r = model_scale[local_level];
            for (int a = 0; a < 3; a++) begin
                position[a] = 28'($urandom);
                // fraction kept away from 0 and 4096 so that every weight is well above zero
                position[a][27 - r -: 12] = 12'(64 + $urandom_range(0, 3968));
            end
            level = {in_group ? model_group : model_group + 2'd1, local_level};
            for (int g = 0; g < 2; g++)
                gradient[g] = {1'b0, 5'(12 + $urandom_range(0, 6)), 10'($urandom)};
            make_record = {8'hA5, gradient[1], gradient[0], level, position[2], position[1], position[0]};
        end
    endfunction

    task automatic queue_record(input bit [127:0] data, input bit last, input int gap);
        record_t item;
        item.data = data;
        item.last = last;
        item.gap = gap;
        records.push_back(item);
    endtask

    // the engine side, driven between edges
    int gap_left = 0;

    always @(negedge clk) begin
        s_axis_tvalid <= 1'b0;
        if (records.size() != 0) begin
            if (gap_left < records[0].gap) begin
                gap_left = gap_left + 1;
            end else begin
                s_axis_tvalid <= 1'b1;
                s_axis_tdata  <= records[0].data;
                s_axis_tlast  <= records[0].last;
            end
        end
    end

    // reference model on every accepted record
    task automatic model_record(input bit [127:0] data, input longint at_edge);
        bit [1:0]     level;
        bit [2:0]     offset;
        bit [35:0]    fractions;
        bit [IDX-1:0] entry;
        begin
            level = data[85:84];
            if (model_discard || data[87:86] != model_group) begin
                dropped++;
                return;
            end
            scattered++;
            for (int b = 0; b < 8; b++) begin
                entry = corner_entry(data[27:0], data[55:28], data[83:56], level, b, offset, fractions);
                expected[b][entry][15:0]  = expected[b][entry][15:0] + data[103:88];
                expected[b][entry][31:16] = expected[b][entry][31:16] + data[119:104];
                touched[b][entry] = 1'b1;
                for (int k = 0; k < recent_edge[b].size(); k++)
                    if (at_edge - recent_edge[b][k] <= 4 && recent_entry[b][k] == entry) begin
                        merges++;
                        break;
                    end
                recent_edge[b].push_back(at_edge);
                recent_entry[b].push_back(entry);
                if (recent_edge[b].size() > 4) begin
                    void'(recent_edge[b].pop_front());
                    void'(recent_entry[b].pop_front());
                end
            end
        end
    endtask

    // per-edge checks; sampled values are those after the previous edge
    longint watch_edge = -1;
    bit [127:0] watch_data;
    longint bus_seen [0:7];
    longint beats = 0;
    longint first_beat_edge = 0;
    longint last_beat_edge = 0;
    longint previous_beat_edge = 0;
    longint stalls = 0;
    longint ready_rise_edge = 0;
    longint first_drain_op_edge = 0;
    longint drain_ops = 0;
    longint cfg_takes = 0;
    longint first_read_edge = 0;
    bit     drain_expected = 1'b0;
    longint clear_ops = 0;
    longint first_clear_op_edge = 0;
    longint last_clear_op_edge = 0;
    bit     ready_before = 1'b0;

    always @(posedge clk) begin
        edge_count = edge_count + 1;

        // input handshake
        if (s_axis_tvalid && s_axis_tready) begin
            accepted++;
            last_accept_edge = edge_count;
            model_record(s_axis_tdata, edge_count);
            if (s_axis_tlast) begin
                if (model_discard)
                    model_discard = 1'b0;
                else begin
                    closed = 1'b1;
                    close_edge = edge_count;
                    beats = 0;
                    first_beat_edge = 0;
                    first_drain_op_edge = 0;
                    first_read_edge = 0;
                    stalls = 0;
                    drain_expected = 1'b1;
                end
            end
            void'(records.pop_front());
            gap_left = 0;
        end

        // a closed batch closes the input right after its edge
        if (closed && edge_count == close_edge + 1 && s_axis_tready)
            fail("s_axis_tready still high after the closing record");

        // bus words of the watched record
        for (int b = 0; b < 8; b++) begin
            if (bank_bus[b][0] && bank_bus[b][2:1] == 2'd0 && bus_seen[b] < 0 && watch_edge > 0) begin
                bit [2:0]     offset;
                bit [35:0]    fractions;
                bit [IDX-1:0] entry;
                bus_seen[b] = edge_count;
                entry = corner_entry(watch_data[27:0], watch_data[55:28], watch_data[83:56], watch_data[85:84], b, offset, fractions);
                if (bank_bus[b] != {watch_data[119:88], fractions, offset, entry, 2'd0, 1'b1})
                    fail($sformatf("bank %0d bus word %h, expected entry %h offset %0d", b, bank_bus[b], entry, offset));
            end
        end

`ifndef REAL_BANK
        for (int b = 0; b < 8; b++)
            if (bank_input_valid[b] && input_seen[b] < 0 && watch_edge > 0)
                input_seen[b] = edge_count;
`endif

        // drain and clear ops on bank h0, checked against every bus
        if (bank_bus[0][0] && bank_bus[0][2:1] != 2'd0) begin
            for (int b = 1; b < 8; b++)
                if (bank_bus[b][IDX+2:0] != bank_bus[0][IDX+2:0])
                    fail($sformatf("bank %0d op differs from bank 0", b));
            if (bank_bus[0][2:1] == 2'd1) begin
                drain_ops++;
                if (first_drain_op_edge == 0)
                    first_drain_op_edge = edge_count;
            end
            if (bank_bus[0][2:1] == 2'd2) begin
                if (clear_ops == 0)
                    first_clear_op_edge = edge_count;
                else if (edge_count != last_clear_op_edge + 1)
                    fail("clear ops not back to back");
                if (bank_bus[0][3 +: IDX] != IDX'(2 * clear_ops))
                    fail("clear op entry out of order");
                last_clear_op_edge = edge_count;
                clear_ops++;
            end
        end

`ifndef REAL_BANK
        if (dut.u_bank_h0.sram_read && first_read_edge == 0)
            first_read_edge = edge_count;
`endif

        // drain beats
        if (m_axis_tvalid && first_beat_edge == 0)
            first_beat_edge = edge_count;
        if (m_axis_tvalid && m_axis_tready) begin
            if (!drain_expected)
                fail("beat outside a drain");
            if (beats != 0 && edge_count != previous_beat_edge + 1)
                stalls++;
            previous_beat_edge = edge_count;
            for (int b = 0; b < 8; b++) begin
                bit [31:0] value;
                value = m_axis_tdata[32*b +: 32];
`ifdef REAL_BANK
                if (touched[b][beats] ? (value[15:0] == 16'd0 || value[31:16] == 16'd0) : (value != 32'd0))
                    fail($sformatf("beat %0d bank %0d holds %h, touched %0d", beats, b, value, touched[b][beats]));
`else
                if (value != expected[b][beats])
                    fail($sformatf("beat %0d bank %0d holds %h, expected %h", beats, b, value, expected[b][beats]));
`endif
            end
            if (m_axis_tlast != (beats == ENTRIES - 1))
                fail($sformatf("tlast %0d on beat %0d", m_axis_tlast, beats));
            beats++;
            if (m_axis_tlast)
                last_beat_edge = edge_count;
        end

        if (s_axis_tready && !ready_before)
            ready_rise_edge = edge_count;
        ready_before = s_axis_tready;

        // configuration only between batches, at the latest on the edge that ends a drain or clear
        if (dut.u_control.cfg_take && (dut.u_control.batch_open || dut.u_control.discarding
                                       || dut.u_control.draining && !dut.u_control.drain_done && !dut.u_control.clear_done
                                       || s_axis_tvalid && s_axis_tready))
            fail("configuration taken inside a batch");
        if (dut.u_control.cfg_take)
            cfg_takes++;

        // credits and FIFO
        if (dut.u_fifo.level > DEPTH)
            fail("FIFO overflow");
        if (dut.u_control.in_flight > DEPTH + 1)
            fail("credits exceeded");

`ifndef REAL_BANK
        if (dut.u_bank_h0.rule_error || dut.u_bank_h1.rule_error || dut.u_bank_h2.rule_error
            || dut.u_bank_h3.rule_error || dut.u_bank_v0.rule_error || dut.u_bank_v1.rule_error
            || dut.u_bank_v2.rule_error || dut.u_bank_v3.rule_error)
            fail("a bank saw an op within 16 cycles of an update");
`endif
    end

    // random backpressure when asked
    bit backpressure = 1'b0;

    always @(negedge clk) begin
        if (backpressure)
            m_axis_tready <= ($urandom_range(0, 99) < 60);
        else
            m_axis_tready <= 1'b1;
    end

    // APB
    task automatic apb_write(input bit [11:0] address, input bit [31:0] data);
        @(posedge pclk);
        #1;
        psel = 1'b1;
        pwrite = 1'b1;
        paddr = address;
        pwdata = data;
        @(posedge pclk);
        #1;
        penable = 1'b1;
        @(posedge pclk);
        while (!pready)
            @(posedge pclk);
        if (pslverr)
            fail($sformatf("APB write to %h failed", address));
        #1;
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
    endtask

    task automatic wait_edges(input int count);
        repeat (count)
            @(posedge clk);
    endtask

    // one batch drained and checked
    task automatic run_drain(input string name, input bit reopen);
        longint start;
        begin
            start = edge_count;
            while (!closed) begin
                @(posedge clk);
                if (edge_count - start > 100000)
                    $fatal(1, "%s never closed", name);
            end
            while (beats < ENTRIES) begin
                @(posedge clk);
                if (edge_count - close_edge > 200000)
                    $fatal(1, "%s drain stuck at beat %0d", name, beats);
            end
            while (reopen && !s_axis_tready && edge_count - last_beat_edge < 200)
                @(posedge clk);
            #1;
            drain_expected = 1'b0;
            closed = 1'b0;
            $display("%s: closed at edge %0d, first drain op on the bus after edge %0d, beat 0 after edge %0d, last beat taken at edge %0d, %0d stalls",
                     name, close_edge, first_drain_op_edge - 1, first_beat_edge - 1, last_beat_edge, stalls);
`ifndef REAL_BANK
            $display("%s: SRAM read of entry 0 at edge %0d", name, first_read_edge - 1);
`endif
            if (reopen)
                $display("%s: input ready again after edge %0d", name, ready_rise_edge - 1);
            if (reopen && (ready_rise_edge - 1 > last_beat_edge + 40 || ready_rise_edge <= last_beat_edge))
                fail($sformatf("%s: input reopened after edge %0d, last beat at %0d", name, ready_rise_edge - 1, last_beat_edge));
            if (first_drain_op_edge - 1 != close_edge + 22)
                fail($sformatf("%s: first drain op on the bank bus after edge %0d, expected %0d", name, first_drain_op_edge - 1, close_edge + 22));
        end
    endtask

    longint release_edge;

    initial begin
        if ($test$plusargs("trace")) begin
            $dumpfile("gsu_top_smoke.fst");
            $dumpvars(0, gsu_top_smoke_tb);
        end
        for (int b = 0; b < 8; b++)
            bus_seen[b] = 0;
        clear_model();

        // both resets, then zeroing
        repeat (6)
            @(posedge pclk);
        #1;
        rst_n = 1'b1;
        presetn = 1'b1;
        @(posedge clk);
        release_edge = edge_count;
        while (clear_ops < ENTRIES / 2) begin
            @(posedge clk);
            if (s_axis_tready)
                fail("input ready during zeroing");
            if (edge_count - release_edge > 3 * ENTRIES)
                $fatal(1, "zeroing did not finish");
        end
        $display("zeroing: rst_n seen at edge %0d, clear ops on the bank bus after edges %0d to %0d",
                 release_edge, first_clear_op_edge - 1, last_clear_op_edge - 1);
        if (last_clear_op_edge - first_clear_op_edge != ENTRIES / 2 - 1)
            fail("zeroing is not one op a cycle");

        // configuration: group 1, scales 4, 9, 16 and 1
        model_group = 2'd1;
        model_scale[0] = 5'd4;
        model_scale[1] = 5'd9;
        model_scale[2] = 5'd16;
        model_scale[3] = 5'd1;
        apb_write(12'h00C, 32'd1);
        apb_write(12'h010, 32'd4);
        apb_write(12'h014, 32'd9);
        apb_write(12'h018, 32'd16);
        apb_write(12'h01C, 32'd1);
        apb_write(12'h004, 32'h3);
        while (!s_axis_tready) begin
            @(posedge clk);
            if (edge_count - release_edge > 3 * ENTRIES)
                $fatal(1, "input never opened");
        end
        $display("configuration: input ready after edge %0d, %0d edges after reset", ready_rise_edge - 1, ready_rise_edge - 1 - release_edge);

        // batch 1: a lone record for the bus latency, then a mix with repeats
        begin
            bit [127:0] data;
            data = make_record(2'd1, 1'b1);
            watch_data = data;
            for (int b = 0; b < 8; b++)
                bus_seen[b] = -1;
`ifndef REAL_BANK
            for (int b = 0; b < 8; b++)
                input_seen[b] = -1;
`endif
            queue_record(data, 1'b0, 0);
            while (records.size() != 0)
                @(posedge clk);
            watch_edge = last_accept_edge;
            wait_edges(12);
            for (int b = 0; b < 8; b++)
                if (bus_seen[b] - 1 != watch_edge + 5)
                    fail($sformatf("bank %0d bus after edge %0d, record accepted at %0d", b, bus_seen[b] - 1, watch_edge));
`ifndef REAL_BANK
            for (int b = 0; b < 8; b++)
                if (input_seen[b] - 1 != watch_edge + 6)
                    fail($sformatf("bank %0d input register after edge %0d", b, input_seen[b] - 1));
            $display("latency: record accepted at edge %0d, on every bank bus after edge %0d, in every bank input register after edge %0d",
                     watch_edge, bus_seen[0] - 1, input_seen[0] - 1);
`else
            $display("latency: record accepted at edge %0d, on every bank bus after edge %0d", watch_edge, bus_seen[0] - 1);
`endif
            watch_edge = -1;
        end

        for (int i = 0; i < 200; i++) begin
            bit [127:0] data;
            data = make_record(2'($urandom_range(0, 3)), $urandom_range(0, 9) != 0);
            queue_record(data, 1'b0, $urandom_range(0, 3) == 0 ? $urandom_range(1, 6) : 0);
            if (i % 17 == 3)
                queue_record(data, 1'b0, $urandom_range(0, 5));
        end
        queue_record(make_record(2'd2, 1'b1), 1'b1, 0);
        run_drain("batch 1", 1'b1);
        if (first_beat_edge - 1 != close_edge + 30)
            fail($sformatf("beat 0 after edge %0d, closing record at %0d", first_beat_edge - 1, close_edge));
`ifndef REAL_BANK
        if (first_beat_edge - first_read_edge != 6)
            fail("SRAM read to beat is not six edges");
`endif
        if (stalls != 0)
            fail("beats not back to back with m_axis_tready high");
        clear_model();

        // batch 2 under random backpressure, with an apply of the same values inside it
        backpressure = 1'b1;
        for (int i = 0; i < 300; i++)
            queue_record(make_record(2'($urandom_range(0, 3)), 1'b1), i == 299, 0);
        while (records.size() > 200)
            @(posedge clk);
        begin
            longint takes_before;
            takes_before = cfg_takes;
            apb_write(12'h004, 32'h3);
            run_drain("batch 2", 1'b1);
            if (cfg_takes != takes_before + 1)
                fail("apply inside a batch was not taken once after its drain");
        end
        backpressure = 1'b0;
        clear_model();

        // batch 3 of dropped records only, drained as zeros
        for (int i = 0; i < 5; i++)
            queue_record(make_record(2'd0, 1'b0), i == 4, 0);
        run_drain("batch 3", 1'b1);

        // counters
        wait_edges(8);
        $display("counters: records %0d, dropped %0d, merges %0d, drains %0d",
                 dut.u_control.count_records, dut.u_control.count_dropped,
                 dut.u_control.count_merges, dut.u_control.count_drains);
        if (dut.u_control.count_records != accepted || dut.u_control.count_dropped != dropped
            || dut.u_control.count_merges != merges || dut.u_control.count_drains != 3)
            fail($sformatf("counters, expected records %0d dropped %0d merges %0d drains 3", accepted, dropped, merges));

        // clear inside an open batch, then discard up to tlast
        for (int i = 0; i < 20; i++)
            queue_record(make_record(2'd3, 1'b1), 1'b0, 0);
        while (records.size() != 0)
            @(posedge clk);
        clear_ops = 0;
        apb_write(12'h004, 32'h5);
        while (clear_ops == 0)
            @(posedge clk);
        $display("clear: first clear op on the bus after edge %0d, last accepted record at %0d",
                 first_clear_op_edge - 1, last_accept_edge);
        if (first_clear_op_edge - 1 < last_accept_edge + 22)
            fail("clear op too close to the last update");
        model_discard = 1'b1;
        clear_model();
        while (clear_ops < ENTRIES / 2)
            @(posedge clk);
        if (!dut.u_control.discarding)
            fail("not discarding after a clear in an open batch");
        begin
            longint dropped_before;
            longint drain_ops_before;
            dropped_before = dropped;
            drain_ops_before = drain_ops;
            for (int i = 0; i < 10; i++)
                queue_record(make_record(2'd1, 1'b1), i == 9, 0);
            while (records.size() != 0)
                @(posedge clk);
            wait_edges(40);
            if (m_axis_tvalid || drain_ops != drain_ops_before)
                fail("discarded batch drained");
            if (dropped - dropped_before != 10 || dut.u_control.discarding)
                fail("discard did not end at tlast");
        end

        // batch 4 after the clear, with a clear requested during its drain
        for (int i = 0; i < 50; i++)
            queue_record(make_record(2'($urandom_range(0, 3)), 1'b1), i == 49, 0);
        while (!closed)
            @(posedge clk);
        wait_edges(100);
        clear_ops = 0;
        apb_write(12'h004, 32'h5);
        run_drain("batch 4", 1'b0);
        while (clear_ops < ENTRIES / 2)
            @(posedge clk);
        if (first_clear_op_edge <= last_beat_edge)
            fail("clear cut into a drain");
        $display("clear after drain: clear ops after edges %0d to %0d, last beat at %0d", first_clear_op_edge - 1, last_clear_op_edge - 1, last_beat_edge);
        wait_edges(40);
        if (!s_axis_tready || dut.u_control.discarding)
            fail("input not open after the clear that followed a drain");

        wait_edges(8);
        if (dut.u_control.count_records != accepted || dut.u_control.count_dropped != dropped
            || dut.u_control.count_merges != merges || dut.u_control.count_drains != 4)
            fail("counters at the end");

        // core reset alone in an open batch, the shadow comes back by itself
        for (int i = 0; i < 30; i++)
            queue_record(make_record(2'd1, 1'b1), 1'b0, 0);
        while (records.size() > 10)
            @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        records.delete();
        repeat (5)
            @(posedge pclk);
        @(negedge clk);
        rst_n = 1'b1;
        clear_model();
        accepted = 0;
        dropped = 0;
        merges = 0;
        for (int b = 0; b < 8; b++) begin
            recent_edge[b].delete();
            recent_entry[b].delete();
        end
        clear_ops = 0;
        drain_expected = 1'b0;
        closed = 1'b0;
        @(posedge clk);
        release_edge = edge_count;
        while (!s_axis_tready) begin
            @(posedge clk);
            if (edge_count - release_edge > 3 * ENTRIES)
                $fatal(1, "input never reopened after a core reset");
        end
        $display("core reset: %0d clear ops, input ready %0d edges after the reset pin rose, without an apply",
                 clear_ops, edge_count - release_edge);
        if (clear_ops != ENTRIES / 2)
            fail("zeroing after a core reset");
        for (int i = 0; i < 40; i++)
            queue_record(make_record(2'($urandom_range(0, 3)), 1'b1), i == 39, 0);
        run_drain("batch 5", 1'b1);
        wait_edges(8);
        if (dut.u_control.count_records != accepted || dut.u_control.count_dropped != dropped
            || dut.u_control.count_merges != merges || dut.u_control.count_drains != 1)
            fail("counters after a core reset");

        if (errors != 0)
            $fatal(1, "%0d errors", errors);
        $display("PASS gsu_top smoke test, %0d edges", edge_count);
        $finish;
    end

    initial begin
        #2000000000;
        $fatal(1, "time-out");
    end

endmodule
