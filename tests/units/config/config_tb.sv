// Unit testbench for gsu_config
`timescale 1ps/1ps

module config_tb;

    localparam integer CLK_PS = 1176;
    localparam integer PCLK_PS = 10000;
    localparam integer MAX_AGE_PCLK = 32;

    // the bench drives and samples this long after an edge
    localparam integer SKEW = 100;

    // clocks, resets and APB
    `define GSU_TB_APB_ONLY
    `include "gsu_tb_common.svh"
    `undef GSU_TB_APB_ONLY
    reg core_rst_n = 1'b0;

    // core side
    wire        cfg_valid;
    wire [1:0]  cfg_group;
    wire [19:0] cfg_scale;
    wire        cfg_enable;
    wire        cfg_take;
    wire        clear_valid;
    wire        clear_take;
    wire        core_configured;
    reg         batch_open = 1'b0;
    reg         draining = 1'b0;
    reg         discarding = 1'b0;
    reg  [31:0] cycle = 32'd0;

    // Every counter is an invertible function of the clk cycle it was
    // sampled in, so any read tells us the age of the copy.
    wire [31:0] count_records = cycle;
    wire [31:0] count_dropped = ~cycle;
    wire [31:0] count_merges = cycle + 32'h1234_5678;
    wire [31:0] count_drains = cycle ^ 32'hA5A5_A5A5;

    gsu_config dut (.*);

    integer errors = 0;
    integer seed = 1;

    `define CHECK(cond, text) \
        if (!(cond)) begin \
            $display("FAIL %0t ps: %s", $time, text); \
            errors = errors + 1; \
        end else begin \
        end

    // random numbers, xorshift so that both simulators agree
    reg [31:0] main_state;
    reg [31:0] core_state;

    function [31:0] main_random(input integer range);
        begin
            main_state = main_state ^ (main_state << 13);
            main_state = main_state ^ (main_state >> 17);
            main_state = main_state ^ (main_state << 5);
            main_random = main_state % range;
        end
    endfunction

    function [31:0] core_random(input integer range);
        begin
            core_state = core_state ^ (core_state << 13);
            core_state = core_state ^ (core_state >> 17);
            core_state = core_state ^ (core_state << 5);
            core_random = core_state % range;
        end
    endfunction

    function [31:0] main_word(input integer dummy);
        begin
            main_word = main_random(32'h7FFF_FFFF) ^ (main_random(4) << 30);
        end
    endfunction

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        main_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'd7);
        core_state = 32'h7F4A_7C15 ^ (seed * 32'h0001_0003 + 32'd11);
        if (main_state == 32'd0)
            main_state = 32'd1;
        if (core_state == 32'd0)
            core_state = 32'd1;
    end

    // random phase between the clocks
    integer pclk_phase = 0;

    initial begin
        #1;
        pclk_phase = main_random(PCLK_PS);
        $display("seed %0d, pclk phase %0d ps", seed, pclk_phase);
        #(pclk_phase);
        forever #(PCLK_PS / 2) pclk = ~pclk;
    end

    initial begin
        forever #(CLK_PS / 2) clk = ~clk;
    end

    always @(posedge clk)
        cycle <= cycle + 32'd1;

    // ------------------------------------------------------------------
    // Core model
    // ------------------------------------------------------------------

    reg         cfg_hold = 1'b0;
    reg         clear_hold = 1'b0;
    reg         take_armed = 1'b0;
    reg         clear_armed = 1'b0;
    integer     zeroing = 0;
    integer     zero_cycles = 64;

    reg         core_has_cfg = 1'b0;
    reg  [1:0]  core_group = 2'd0;
    reg  [19:0] core_scale = 20'd0;
    reg         core_enable = 1'b0;

    integer     take_count = 0;
    integer     clear_count = 0;

    assign core_configured = core_has_cfg && core_enable;

    // The core only takes while no batch runs and the banks are not zeroing.
    wire core_free = core_rst_n && !cfg_hold && zeroing == 0;
    assign cfg_take = take_armed && cfg_valid && core_free;
    assign clear_take = clear_armed && clear_valid && core_rst_n && !clear_hold && zeroing == 0;

    // scoreboard for configurations
    reg         any_accepted = 1'b0;
    reg  [1:0]  last_group = 2'd0;
    reg  [19:0] last_scale = 20'd0;
    reg         last_enable = 1'b0;
    reg         apply_in_flight = 1'b0;
    reg  [1:0]  candidate_group = 2'd0;
    reg  [19:0] candidate_scale = 20'd0;
    reg         candidate_enable = 1'b0;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            core_has_cfg <= 1'b0;
            take_armed <= 1'b0;
            clear_armed <= 1'b0;
            zeroing <= zero_cycles;
        end else begin
            if (zeroing > 0)
                zeroing <= zeroing - 1;

            if (cfg_take) begin
                core_has_cfg <= 1'b1;
                core_group <= cfg_group;
                core_scale <= cfg_scale;
                core_enable <= cfg_enable;
                take_count = take_count + 1;
                take_armed <= 1'b0;
                `CHECK((any_accepted && {cfg_group, cfg_scale, cfg_enable} == {last_group, last_scale, last_enable})
                       || (apply_in_flight && {cfg_group, cfg_scale, cfg_enable} == {candidate_group, candidate_scale, candidate_enable}),
                       $sformatf("core took a configuration that was never applied: group %0d scale %05h enable %0d",
                                 cfg_group, cfg_scale, cfg_enable))
            end else if (cfg_valid && core_free) begin
                take_armed <= core_random(4) == 0;
            end

            if (clear_take) begin
                clear_count = clear_count + 1;
                clear_armed <= 1'b0;
            end else if (clear_valid) begin
                clear_armed <= core_random(3) == 0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Protocol monitors
    // ------------------------------------------------------------------

    reg         last_cfg_valid = 1'b0;
    reg  [22:0] last_cfg_word = 23'd0;
    reg         last_cfg_take = 1'b0;
    reg         last_clear_take = 1'b0;
    reg         last_core_rst_n = 1'b0;

    always @(posedge clk) begin
        if (last_cfg_valid && cfg_valid)
            `CHECK(({cfg_group, cfg_scale, cfg_enable} == last_cfg_word), "cfg data changed while cfg_valid was high")

        if (last_cfg_take)
            `CHECK(!cfg_valid, "cfg_valid still high the cycle after cfg_take")

        if (last_clear_take)
            `CHECK(!clear_valid, "clear_valid still high the cycle after clear_take")

        if (!last_core_rst_n)
            `CHECK(!cfg_valid && !clear_valid, "offer while the core is in reset")

        if (last_core_rst_n)
            `CHECK((^{cfg_valid, cfg_group, cfg_scale, cfg_enable, clear_valid} !== 1'bx), "unknown value on a core output")

        last_cfg_valid <= cfg_valid;
        last_cfg_word <= {cfg_group, cfg_scale, cfg_enable};
        last_cfg_take <= cfg_take;
        last_clear_take <= clear_take;
        last_core_rst_n <= core_rst_n;
    end

    // at least one wait state, and nothing completes in reset
    integer access_cycles = 0;
    integer presetn_low_edges = 0;
    integer max_waits = 0;

    always @(posedge pclk) begin
        if (!presetn)
            presetn_low_edges <= presetn_low_edges + 1;
        else
            presetn_low_edges <= 0;

        if (presetn_low_edges >= 3)
            `CHECK(!pready, "pready high while presetn is asserted")

        if (dut.apb_rst_n === 1'b1 && presetn_low_edges == 0)
            `CHECK((^{pready, pslverr, prdata} !== 1'bx), "unknown value on an APB output")

        if (pready)
            `CHECK(psel && penable && access_cycles >= 1, "pready without an access, or with no wait state")

        if (psel && penable) begin
            if (pready) begin
                if (access_cycles > max_waits)
                    max_waits = access_cycles;
                access_cycles <= 0;
            end else begin
                access_cycles <= access_cycles + 1;
            end
        end else begin
            access_cycles <= 0;
        end
    end

    // four-phase rules seen from each end
    reg  [2:0] req_seen = 3'd0;
    reg  [2:0] ack_sync_seen = 3'd0;
    reg        apb_rst_n_seen = 1'b0;
    reg  [2:0] ack_seen = 3'd0;
    reg  [2:0] req_sync_seen = 3'd0;
    reg        core_rst_n_seen = 1'b0;
    wire [2:0] requests = {dut.u_regs.status_req, dut.u_regs.clear_req, dut.u_regs.cfg_req};
    wire [2:0] ack_syncs = {dut.u_regs.status_ack_sync, dut.u_regs.clear_ack_sync, dut.u_regs.cfg_ack_sync};
    wire [2:0] acks = {dut.u_core_side.status_ack, dut.u_core_side.clear_ack, dut.u_core_side.cfg_ack};
    wire [2:0] req_syncs = {dut.status_req_sync, dut.clear_req_sync, dut.cfg_req_sync};
    integer    hs;

    always @(posedge pclk) begin
        for (hs = 0; hs < 3; hs = hs + 1) begin
            if (apb_rst_n_seen && requests[hs] && !req_seen[hs])
                `CHECK(!ack_sync_seen[hs], $sformatf("request %0d raised while its acknowledge was high", hs))
            if (apb_rst_n_seen && !requests[hs] && req_seen[hs])
                `CHECK(ack_sync_seen[hs], $sformatf("request %0d dropped before its acknowledge", hs))
        end
        req_seen <= requests;
        ack_sync_seen <= ack_syncs;
        apb_rst_n_seen <= dut.apb_rst_n;
    end

    always @(posedge clk) begin
        for (hs = 0; hs < 3; hs = hs + 1) begin
            if (core_rst_n_seen && acks[hs] && !ack_seen[hs])
                `CHECK(req_sync_seen[hs], $sformatf("acknowledge %0d raised with no request", hs))
            if (core_rst_n_seen && !acks[hs] && ack_seen[hs])
                `CHECK(!req_sync_seen[hs], $sformatf("acknowledge %0d dropped while its request was high", hs))
        end
        ack_seen <= acks;
        req_sync_seen <= req_syncs;
        core_rst_n_seen <= core_rst_n;
    end

    // state of the configuration handshake when an access is decoded
    reg     busy_at_decision = 1'b0;
    reg     closing_at_decision = 1'b0;
    integer closing_applies = 0;

    always @(posedge pclk) begin
        if (psel && penable && !pready) begin
            busy_at_decision <= dut.u_regs.cfg_req || dut.u_regs.cfg_ack_sync;
            closing_at_decision <= !dut.u_regs.cfg_req && dut.u_regs.cfg_ack_sync;
        end
    end

    // ------------------------------------------------------------------
    // Expected register state
    // ------------------------------------------------------------------

    reg         exp_enable = 1'b0;
    reg  [1:0]  exp_group = 2'd0;
    reg  [19:0] exp_scale = {4{5'd1}};
    reg         shadow_exists = 1'b0;
    reg         core_reset_since_presetn = 1'b0;
    integer     applies_accepted = 0;
    integer     clears_accepted = 0;
    integer     core_resets = 0;
    time        presetn_release_time = 0;
    time        core_reset_release_time = 0;
    reg         core_in_reset = 1'b1;
    integer     max_age_clk = 0;
    integer     fresh_reads = 0;

    // ------------------------------------------------------------------
    // APB tasks, called right after a pclk edge
    // ------------------------------------------------------------------

    reg  [31:0] rdata;
    reg         rerr;

    task apb(input reg write, input [11:0] addr, input [31:0] data);
        integer waits;
        begin
            psel = 1'b1;
            penable = 1'b0;
            pwrite = write;
            paddr = addr;
            pwdata = data;
            pclk_tick;
            penable = 1'b1;
            pclk_tick;
            waits = 0;
            while (!pready && waits < 1000) begin
                waits = waits + 1;
                pclk_tick;
            end
            `CHECK(pready, $sformatf("access to %03h never completed", addr))
            rdata = prdata;
            rerr = pslverr;
            pclk_tick;
            psel = 1'b0;
            penable = 1'b0;
            pwrite = 1'b0;
        end
    endtask

    task pclk_tick;
        begin
            @(posedge pclk);
            #(SKEW);
        end
    endtask

    task clk_tick;
        begin
            @(posedge clk);
            #(SKEW);
        end
    endtask

    task idle(input integer cycles);
        begin
            repeat (cycles) pclk_tick;
        end
    endtask

    // checks a counter read for age against the cycle it came from
    task check_counter(input [11:0] addr, input [31:0] value);
        reg [31:0] sampled;
        integer age;
        begin
            case (addr)
                ADDR_RECORDS: sampled = value;
                ADDR_DROPPED: sampled = ~value;
                ADDR_MERGES: sampled = value - 32'h1234_5678;
                default: sampled = value ^ 32'hA5A5_A5A5;
            endcase
            age = cycle - sampled;
            if (presetn && !core_in_reset && $time > presetn_release_time + 10 * PCLK_PS
                && $time > core_reset_release_time + 10 * PCLK_PS) begin
                fresh_reads = fresh_reads + 1;
                if (age > max_age_clk)
                    max_age_clk = age;
                `CHECK(age >= 0 && age * CLK_PS <= MAX_AGE_PCLK * PCLK_PS,
                       $sformatf("counter %03h copy is %0d clk cycles old", addr, age))
            end
        end
    endtask

    task read_check(input [11:0] addr, input [31:0] expected);
        begin
            apb(1'b0, addr, 32'd0);
            `CHECK(!rerr, $sformatf("read of %03h answered pslverr", addr))
            `CHECK(rdata == expected, $sformatf("read of %03h gave %08h, expected %08h", addr, rdata, expected))
        end
    endtask

    task read_status;
        begin
            apb(1'b0, ADDR_STATUS, 32'd0);
            `CHECK(!rerr, "STATUS read answered pslverr")
            `CHECK(rdata[31:7] == 25'd0, "STATUS reserved bits set")
        end
    endtask

    task write_check(input [11:0] addr, input [31:0] data, input reg expect_error);
        begin
            apb(1'b1, addr, data);
            `CHECK(rerr == expect_error, $sformatf("write of %08h to %03h: pslverr %0d, expected %0d", data, addr, rerr, expect_error))
            `CHECK(rdata == 32'd0, "prdata not zero on a write")
        end
    endtask

    // writes that keep the expected state in step
    task set_group(input [31:0] value);
        begin
            write_check(ADDR_GROUP, value, 1'b0);
            exp_group = value[1:0];
        end
    endtask

    function scale_ok(input [31:0] value);
        begin
            scale_ok = value >= 32'd1 && value <= 32'd16;
        end
    endfunction

    task set_scale(input integer index, input [31:0] value);
        begin
            write_check(ADDR_SCALE0 + 4 * index, value, !scale_ok(value));
            if (scale_ok(value))
                exp_scale[5 * index +: 5] = value[4:0];
        end
    endtask

    // CTRL write with any bits, error left in rerr
    task write_ctrl(input [31:0] value);
        begin
            if (value[1]) begin
                candidate_group = exp_group;
                candidate_scale = exp_scale;
                candidate_enable = value[0];
                apply_in_flight = 1'b1;
            end
            apb(1'b1, ADDR_CTRL, value);
            `CHECK(!rerr || value[1], "CTRL write without apply answered pslverr")
            if (value[1]) begin
                `CHECK(rerr == busy_at_decision, $sformatf("apply answered pslverr %0d with the handshake busy %0d", rerr, busy_at_decision))
                if (closing_at_decision)
                    closing_applies = closing_applies + 1;
            end
            if (!rerr) begin
                exp_enable = value[0];
                if (value[1]) begin
                    any_accepted = 1'b1;
                    last_group = candidate_group;
                    last_scale = candidate_scale;
                    last_enable = candidate_enable;
                    shadow_exists = 1'b1;
                    applies_accepted = applies_accepted + 1;
                end
                if (value[2])
                    clears_accepted = clears_accepted + 1;
            end
            apply_in_flight = 1'b0;
        end
    endtask

    task apply(input reg enable, input reg expect_error);
        begin
            write_ctrl({29'd0, 1'b0, 1'b1, enable});
            `CHECK(rerr == expect_error, $sformatf("apply answered pslverr %0d, expected %0d", rerr, expect_error))
        end
    endtask

    task random_config;
        integer i;
        begin
            set_group(main_random(4));
            for (i = 0; i < 4; i = i + 1)
                set_scale(i, 1 + main_random(16));
        end
    endtask

    task check_registers;
        integer i;
        begin
            read_check(ADDR_ID, 32'h4753_0100);
            read_check(ADDR_CTRL, {31'd0, exp_enable});
            read_check(ADDR_GROUP, {30'd0, exp_group});
            for (i = 0; i < 4; i = i + 1)
                read_check(ADDR_SCALE0 + 4 * i, {27'd0, exp_scale[5 * i +: 5]});
        end
    endtask

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    task core_reset_assert;
        begin
            clk_tick;
            core_rst_n = 1'b0;
            core_in_reset = 1'b1;
        end
    endtask

    task core_reset_release;
        begin
            clk_tick;
            core_rst_n = 1'b1;
            core_in_reset = 1'b0;
            core_reset_release_time = $time;
            core_resets = core_resets + 1;
            core_reset_since_presetn = 1'b1;
        end
    endtask

    // 4 pclk cycles are 34 clk cycles
    task core_reset(input integer cycles);
        begin
            core_reset_assert;
            repeat (cycles) clk_tick;
            core_reset_release;
            pclk_tick;
        end
    endtask

    task presetn_assert;
        begin
            #(main_random(PCLK_PS));
            presetn = 1'b0;
            exp_enable = 1'b0;
            exp_group = 2'd0;
            exp_scale = {4{5'd1}};
            shadow_exists = 1'b0;
            core_reset_since_presetn = 1'b0;
        end
    endtask

    task presetn_release;
        begin
            #(main_random(PCLK_PS));
            presetn = 1'b1;
            presetn_release_time = $time;
        end
    endtask

    task apb_reset(input integer cycles);
        begin
            presetn_assert;
            repeat (cycles) pclk_tick;
            presetn_release;
            pclk_tick;
        end
    endtask

    // ------------------------------------------------------------------
    // Waits and end-of-test checks
    // ------------------------------------------------------------------

    task wait_status(input [6:0] mask, input [6:0] value, input integer limit, input [8*40-1:0] what);
        integer tries;
        begin
            tries = 0;
            read_status;
            while ((rdata[6:0] & mask) != value && tries < limit) begin
                tries = tries + 1;
                idle(1);
                read_status;
            end
            `CHECK((rdata[6:0] & mask) == value, $sformatf("STATUS %02h never reached %02h under mask %02h: %0s", rdata[6:0], value, mask, what))
        end
    endtask

    task quiesce(input [8*40-1:0] what);
        begin
            cfg_hold = 1'b0;
            clear_hold = 1'b0;
            wait_status(7'b000_1010, 7'b000_0000, 200, what);
            if (shadow_exists) begin
                wait_status(7'b000_0100, 7'b000_0000, 200, what);
                `CHECK(core_has_cfg && {core_group, core_scale, core_enable} == {last_group, last_scale, last_enable},
                       $sformatf("core does not hold the last applied configuration: %0s", what))
            end else if (core_reset_since_presetn) begin
                `CHECK(!core_has_cfg, $sformatf("core configured with no shadow after a core reset: %0s", what))
            end
            idle(40);
            read_status;
            `CHECK(rdata[0] == core_configured, $sformatf("STATUS.configured stale: %0s", what))
            `CHECK(rdata[6:4] == {discarding, draining, batch_open}, $sformatf("STATUS core bits stale: %0s", what))
            if (shadow_exists) begin
                `CHECK(!rdata[2], $sformatf("STATUS.load_pending left over: %0s", what))
            end else if (core_reset_since_presetn) begin
                `CHECK(rdata[2], $sformatf("STATUS.load_pending missing: %0s", what))
            end
            `CHECK(!dut.u_regs.cfg_req && !dut.u_core_side.cfg_ack && !cfg_valid, $sformatf("configuration handshake not idle: %0s", what))
            `CHECK(!dut.u_regs.clear_req && !dut.u_core_side.clear_ack && !clear_valid, $sformatf("clear handshake not idle: %0s", what))
        end
    endtask

    // step of the configuration transfer at the edge where a reset acts
    reg [5:0] steps_core = 6'd0;
    reg [5:0] steps_apb = 6'd0;
    reg       core_rst_seen = 1'b1;
    reg       apb_rst_seen = 1'b1;

    always @(posedge clk) begin
        if (core_rst_seen && !core_rst_n)
            steps_core[transfer_step(1'b0)] <= 1'b1;
        core_rst_seen <= core_rst_n;
    end

    always @(posedge pclk) begin
        if (apb_rst_seen && !dut.apb_rst_n)
            steps_apb[transfer_step(1'b0)] <= 1'b1;
        apb_rst_seen <= dut.apb_rst_n;
    end

    function [2:0] transfer_step(input reg dummy);
        begin
            if (dut.u_core_side.cfg_offered)
                transfer_step = 3'd1;
            else if (dut.u_core_side.cfg_ack && dut.u_regs.cfg_req)
                transfer_step = 3'd2;
            else if (dut.u_core_side.cfg_ack)
                transfer_step = 3'd3;
            else if (dut.u_regs.cfg_ack_sync)
                transfer_step = 3'd4;
            else if (dut.u_regs.cfg_req)
                transfer_step = 3'd0;
            else
                transfer_step = 3'd5;
        end
    endfunction

    // ------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------

    task test_reset_values;
        begin
            $display("test: reset values");
            check_registers;
            wait_status(7'b111_1111, 7'b000_0100, 20, "reset values");
        end
    endtask

    task test_apply_and_take;
        integer takes;
        begin
            $display("test: apply and take");
            takes = take_count;
            set_group(2);
            set_scale(0, 3);
            set_scale(1, 7);
            set_scale(2, 16);
            set_scale(3, 1);
            cfg_hold = 1'b1;
            apply(1'b1, 1'b0);
            read_status;
            `CHECK(rdata[1], "apply_pending not set after apply")
            idle(30);
            `CHECK((cfg_valid && cfg_group == 2'd2 && cfg_scale == {5'd1, 5'd16, 5'd7, 5'd3} && cfg_enable),
                   "offer does not carry the applied values")
            read_status;
            `CHECK(rdata[1] && rdata[2], "apply_pending and load_pending should both show while held")
            cfg_hold = 1'b0;
            wait_status(7'b000_0110, 7'b000_0000, 50, "apply and take");
            `CHECK(take_count == takes + 1, $sformatf("%0d takes for one apply", take_count - takes))
            `CHECK((core_group == 2'd2 && core_scale == {5'd1, 5'd16, 5'd7, 5'd3} && core_enable), "core holds wrong values")
            idle(40);
            read_status;
            `CHECK(rdata[0], "STATUS.configured not set")
            read_check(ADDR_CTRL, 32'd1);
        end
    endtask

    task test_second_apply;
        integer takes;
        begin
            $display("test: second apply and SCALE written while pending");
            takes = take_count;
            set_group(1);
            set_scale(0, 5);
            set_scale(1, 6);
            set_scale(2, 7);
            set_scale(3, 8);
            cfg_hold = 1'b1;
            apply(1'b1, 1'b0);
            write_ctrl(32'h0000_0006);
            `CHECK(rerr, "second apply did not answer pslverr")
            read_check(ADDR_CTRL, 32'd1);
            read_status;
            `CHECK(rdata[1] && !rdata[3], "second apply changed the pending flags")
            set_scale(0, 16);
            set_scale(3, 2);
            set_group(3);
            read_check(ADDR_SCALE0, 32'd16);
            read_check(ADDR_GROUP, 32'd3);
            `CHECK((dut.u_regs.shadow_scale == {5'd8, 5'd7, 5'd6, 5'd5} && dut.u_regs.shadow_group == 2'd1), "shadow changed while pending")
            apply(1'b0, 1'b1);
            idle(20);
            cfg_hold = 1'b0;
            wait_status(7'b000_0010, 7'b000_0000, 50, "second apply");
            `CHECK(take_count == takes + 1, "second apply reached the core")
            `CHECK((core_group == 2'd1 && core_scale == {5'd8, 5'd7, 5'd6, 5'd5} && core_enable), "core took values written after the apply")

            // software polls apply_pending and applies at once
            apply(1'b1, 1'b0);
            wait_status(7'b000_0010, 7'b000_0000, 50, "poll then apply");
            apply(1'b1, 1'b0);
            wait_status(7'b000_0010, 7'b000_0000, 50, "poll then apply");
            `CHECK(take_count == takes + 3, "poll then apply lost a transfer")
            `CHECK((core_group == 2'd3 && core_scale == {5'd2, 5'd7, 5'd6, 5'd16}), "core missed the later apply")
        end
    endtask

    // applies and clears written without polling land in every phase
    task test_hammer;
        integer i;
        begin
            $display("test: applies and clears without polling");
            for (i = 0; i < 150; i = i + 1) begin
                if (main_random(4) == 0)
                    random_config;
                write_ctrl({29'd0, main_random(3) == 0, 1'b1, 1'b1});
                idle(main_random(4));
            end
            quiesce("hammer");
            `CHECK(closing_applies > 0, "no apply landed while the acknowledge was falling")
        end
    endtask

    task test_clear;
        integer clears;
        begin
            $display("test: clear and merge");
            clears = clear_count;
            clear_hold = 1'b1;
            write_ctrl(32'h0000_0005);
            `CHECK(!rerr, "clear answered pslverr")
            read_status;
            `CHECK(rdata[3], "clear_pending not set")
            idle(10);
            write_ctrl(32'h0000_0005);
            `CHECK(!rerr, "merged clear answered pslverr")
            write_ctrl(32'h0000_0005);
            idle(20);

            // a pending clear does not hold up an apply, nor the other way
            apply(1'b1, 1'b0);
            wait_status(7'b000_1010, 7'b000_1000, 50, "apply beside a held clear");
            cfg_hold = 1'b1;
            apply(1'b1, 1'b0);
            clear_hold = 1'b0;
            wait_status(7'b000_1010, 7'b000_0010, 50, "clear beside a held apply");
            `CHECK(clear_count == clears + 1, $sformatf("%0d clears taken for three merged writes", clear_count - clears))
            cfg_hold = 1'b0;
            wait_status(7'b000_1010, 7'b000_0000, 50, "clear and merge");

            // a clear after the first has completed is a new one
            write_ctrl(32'h0000_0005);
            wait_status(7'b000_1000, 7'b000_0000, 50, "second clear");
            write_ctrl(32'h0000_0005);
            wait_status(7'b000_1000, 7'b000_0000, 50, "third clear");
            `CHECK(clear_count == clears + 3, "clears after completion were merged")
        end
    endtask

    task test_errors;
        integer i;
        reg [11:0] bad [0:11];
        reg [31:0] bad_scale [0:6];
        integer takes;
        integer clears;
        begin
            $display("test: unmapped addresses, read-only writes, bad SCALE");
            takes = take_count;
            clears = clear_count;
            bad[0] = 12'h030;
            bad[1] = 12'h001;
            bad[2] = 12'h002;
            bad[3] = 12'h007;
            bad[4] = 12'h011;
            bad[5] = 12'h100;
            bad[6] = 12'h404;
            bad[7] = 12'hFFC;
            bad[8] = 12'h034;
            bad[9] = 12'h80C;
            bad[10] = 12'h0FC;
            bad[11] = 12'h02E;
            for (i = 0; i < 12; i = i + 1) begin
                apb(1'b0, bad[i], 32'd0);
                `CHECK(rerr && rdata == 32'd0, $sformatf("read of unmapped %03h", bad[i]))
                write_check(bad[i], 32'hFFFF_FFFF, 1'b1);
            end

            write_check(ADDR_ID, 32'h0, 1'b1);
            write_check(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
            write_check(ADDR_RECORDS, 32'h0, 1'b1);
            write_check(ADDR_DROPPED, 32'h0, 1'b1);
            write_check(ADDR_MERGES, 32'h0, 1'b1);
            write_check(ADDR_DRAINS, 32'h0, 1'b1);

            bad_scale[0] = 32'd0;
            bad_scale[1] = 32'd17;
            bad_scale[2] = 32'd31;
            bad_scale[3] = 32'd32;
            bad_scale[4] = 32'd33;
            bad_scale[5] = 32'hFFFF_FFFF;
            bad_scale[6] = 32'h8000_0004;
            for (i = 0; i < 28; i = i + 1)
                set_scale(i % 4, bad_scale[i / 4]);
            for (i = 0; i < 4; i = i + 1) begin
                set_scale(i, 16);
                set_scale(i, 1);
            end
            set_scale(2, 9);

            // only bits [1:0] of GROUP and bit 0 of CTRL are kept
            set_group(32'hFFFF_FFFE);
            write_ctrl(32'hFFFF_FFF9);
            check_registers;
            idle(40);
            read_status;
            `CHECK(rdata[3:1] == 3'b000, "errored writes left a request behind")
            `CHECK(take_count == takes && clear_count == clears, "errored writes reached the core")
        end
    endtask

    task test_freshness;
        integer i;
        reg [11:0] addr;
        begin
            $display("test: status and counter freshness");
            for (i = 0; i < 120; i = i + 1) begin
                addr = ADDR_RECORDS + 4 * main_random(4);
                apb(1'b0, addr, 32'd0);
                `CHECK(!rerr, "counter read answered pslverr")
                check_counter(addr, rdata);
                idle(main_random(7));
            end
            batch_open = 1'b1;
            draining = 1'b0;
            discarding = 1'b1;
            idle(35);
            read_status;
            `CHECK(rdata[6:4] == 3'b101, "STATUS core bits not copied")
            batch_open = 1'b0;
            draining = 1'b1;
            discarding = 1'b0;
            idle(35);
            read_status;
            `CHECK(rdata[6:4] == 3'b010, "STATUS core bits not copied")
            draining = 1'b0;
        end
    endtask

    // core reset at every offset from the rise of cfg_req
    task test_core_reset_sweep;
        integer offset;
        integer takes;
        integer takes_after;
        integer saw_load;
        integer tries;
        begin
            $display("test: core reset during each step of a transfer");
            zero_cycles = 150;
            // offsets from the rise of cfg_req, then from the take
            for (offset = 0; offset < 110; offset = offset + 1) begin
                random_config;
                takes = take_count;
                fork
                    apply(main_random(2), 1'b0);
                    begin
                        if (offset < 70) begin
                            @(posedge dut.u_regs.cfg_req);
                            repeat (offset) clk_tick;
                        end else begin
                            wait (cfg_take);
                            repeat (offset - 69) clk_tick;
                        end
                        core_reset_assert;
                    end
                join
                repeat (34 + main_random(20)) clk_tick;
                core_reset_release;
                takes_after = take_count;
                pclk_tick;

                // the request must show while the banks zero
                saw_load = 0;
                tries = 0;
                while (!saw_load && tries < 12) begin
                    read_status;
                    if (rdata[2])
                        saw_load = 1;
                    tries = tries + 1;
                end
                `CHECK(saw_load, $sformatf("load_pending never showed after a core reset at offset %0d", offset))
                quiesce("core reset sweep");
                `CHECK(take_count - takes_after == 1, $sformatf("%0d takes after the core reset at offset %0d", take_count - takes_after, offset))
                `CHECK(take_count - takes <= 2, $sformatf("%0d takes for one apply at offset %0d", take_count - takes, offset))
            end
            zero_cycles = 64;
            `CHECK(steps_core == 6'b111111, $sformatf("core reset sweep missed transfer steps: %06b", steps_core))
        end
    endtask

    // APB reset at every offset after an apply
    task test_apb_reset_sweep;
        integer offset;
        integer takes;
        integer hold_time;
        reg [22:0] config_before;
        reg [22:0] config_applied;
        begin
            $display("test: presetn during each step of a transfer");
            for (offset = 0; offset < 70; offset = offset + 1) begin
                random_config;
                config_before = {core_group, core_scale, core_enable};
                takes = take_count;
                // a held core is let go near the reset, so that the take
                // lands on either side of it
                hold_time = main_random(2) == 0 ? -1 : main_random(60);
                cfg_hold = hold_time >= 0;
                apply(1'b1, 1'b0);
                config_applied = {last_group, last_scale, last_enable};
                repeat (offset) clk_tick;
                presetn_assert;
                if (hold_time >= 0) begin
                    repeat (hold_time) clk_tick;
                    cfg_hold = 1'b0;
                end
                repeat (5) pclk_tick;
                presetn_release;
                pclk_tick;
                `CHECK(!cfg_valid, "offer not withdrawn after presetn")
                idle(2);
                cfg_hold = 1'b0;
                idle(10);
                `CHECK(take_count - takes <= 1, "presetn caused a second take")
                `CHECK(({core_group, core_scale, core_enable} == config_before || {core_group, core_scale, core_enable} == config_applied),
                       "core lost its configuration over presetn")
                check_registers;
                quiesce("presetn sweep");
                `CHECK(rdata[1] == 1'b0, "apply_pending survived presetn")
            end
            `CHECK((steps_apb[1] && steps_apb[2] && steps_apb[4] && steps_apb[5]),
                   $sformatf("presetn sweep missed transfer steps: %06b", steps_apb))

            // with the shadow gone, a core reset must not resend anything
            core_reset(40);
            idle(60);
            `CHECK(!cfg_valid && !core_has_cfg, "a shadow was sent after presetn")
            read_status;
            `CHECK(rdata[2] && !rdata[1], "load_pending should show with no shadow")
            random_config;
            apply(1'b1, 1'b0);
            quiesce("apply after presetn and core reset");
        end
    endtask

    task test_first_cycle_after_reset;
        integer takes;
        begin
            $display("test: access in the first cycle after each reset");

            // presetn releasing just before the edge that starts the access
            pclk_tick;
            presetn_assert;
            repeat (5) pclk_tick;
            #(PCLK_PS - 300);
            presetn = 1'b1;
            presetn_release_time = $time;
            pclk_tick;
            apb(1'b0, ADDR_ID, 32'd0);
            `CHECK(!rerr && rdata == 32'h4753_0100, "first read after presetn failed")
            set_group(2);
            read_check(ADDR_GROUP, 32'd2);

            // an access held across presetn completes after the release
            pclk_tick;
            presetn_assert;
            pclk_tick;
            pclk_tick;
            max_waits = 0;
            fork
                apb(1'b0, ADDR_ID, 32'd0);
                begin
                    repeat (6) pclk_tick;
                    presetn_release;
                end
            join
            `CHECK(!rerr && rdata == 32'h4753_0100, "access held over presetn failed")
            `CHECK(max_waits >= 3, "access during presetn was not held")

            // core reset releasing in the cycle an access starts
            random_config;
            apply(1'b1, 1'b0);
            quiesce("before the core reset");
            takes = take_count;
            random_config;
            core_reset_assert;
            repeat (40) clk_tick;
            core_reset_release;
            pclk_tick;
            apply(1'b1, 1'b0);
            quiesce("apply in the first cycle after a core reset");
            `CHECK(take_count - takes == 1, "apply right after a core reset was not taken once")

            core_reset_assert;
            repeat (40) clk_tick;
            core_reset_release;
            pclk_tick;
            read_status;
            quiesce("read in the first cycle after a core reset");
        end
    endtask

    task test_both_resets;
        begin
            $display("test: both resets together");
            pclk_tick;
            presetn_assert;
            core_reset_assert;
            repeat (5) pclk_tick;
            if (main_random(2) == 0) begin
                presetn_release;
                idle(3);
                core_reset_release;
            end else begin
                core_reset_release;
                idle(3);
                presetn_release;
            end
            pclk_tick;
            idle(30);
            `CHECK(!core_has_cfg && !cfg_valid, "core configured after both resets")
            read_status;
            `CHECK(rdata[3:0] == 4'b0100, "STATUS after both resets")
            check_registers;
            random_config;
            apply(1'b1, 1'b0);
            quiesce("both resets");
        end
    endtask

    // random traffic with resets
    task test_random(input integer operations);
        integer i;
        integer kind;
        integer takes;
        integer clears;
        integer resets;
        integer config_applied;
        integer cleared;
        reg [11:0] addr;
        reg [31:0] value;
        begin
            $display("test: random traffic");
            takes = take_count;
            clears = clear_count;
            resets = core_resets;
            config_applied = applies_accepted;
            cleared = clears_accepted;
            for (i = 0; i < operations; i = i + 1) begin
                kind = main_random(100);
                if (main_random(10) == 0)
                    cfg_hold = !cfg_hold;
                if (main_random(10) == 0)
                    clear_hold = !clear_hold;
                if (main_random(20) == 0) begin
                    batch_open = main_random(2);
                    draining = main_random(2);
                    discarding = main_random(2);
                end

                if (kind < 12) begin
                    set_group(main_word(0));
                end else if (kind < 30) begin
                    value = main_random(4) == 0 ? main_random(40) : 1 + main_random(16);
                    set_scale(main_random(4), value);
                end else if (kind < 45) begin
                    write_ctrl({29'd0, main_random(8) == 0, 1'b1, main_random(2) == 0});
                end else if (kind < 50) begin
                    write_ctrl({29'd0, 1'b1, 1'b0, main_random(2) == 0});
                end else if (kind < 58) begin
                    addr = ADDR_RECORDS + 4 * main_random(4);
                    apb(1'b0, addr, 32'd0);
                    `CHECK(!rerr, "counter read answered pslverr")
                    check_counter(addr, rdata);
                end else if (kind < 72) begin
                    check_registers;
                end else if (kind < 78) begin
                    read_status;
                end else if (kind < 82) begin
                    addr = 12'h030 + 4 * main_random(1000);
                    apb(main_random(2), addr, main_word(0));
                    `CHECK(rerr, $sformatf("unmapped %03h did not answer pslverr", addr))
                end else if (kind < 88) begin
                    idle(main_random(30));
                end else if (kind < 94) begin
                    if (main_random(4) == 0)
                        core_reset(34 + main_random(40));
                end else if (kind < 97) begin
                    if (main_random(3) == 0)
                        apb_reset(5 + main_random(4));
                end else begin
                    quiesce("random traffic");
                end
            end
            quiesce("end of random traffic");
            `CHECK(take_count - takes <= (applies_accepted - config_applied) + (core_resets - resets),
                   $sformatf("%0d takes for %0d applies and %0d core resets", take_count - takes,
                             applies_accepted - config_applied, core_resets - resets))
            `CHECK(clear_count - clears <= (clears_accepted - cleared) + (core_resets - resets),
                   "more clears taken than written")
            $display("random traffic: %0d applies, %0d takes, %0d clears written, %0d taken, %0d core resets",
                     applies_accepted - config_applied, take_count - takes, clears_accepted - cleared,
                     clear_count - clears, core_resets - resets);
        end
    endtask

    // ------------------------------------------------------------------
    // Main sequence
    // ------------------------------------------------------------------

    initial begin
        #20;
        repeat (6) pclk_tick;
        core_reset_release;
        presetn_release;
        pclk_tick;

        test_reset_values;
        test_apply_and_take;
        test_second_apply;
        test_clear;
        test_hammer;
        test_errors;
        test_freshness;
        test_first_cycle_after_reset;
        test_core_reset_sweep;
        test_apb_reset_sweep;
        test_both_resets;
        test_random(600);

        $display("steps hit by core reset %06b, by presetn %06b", steps_core, steps_apb);
        $display("%0d applies decoded while the acknowledge was falling", closing_applies);
        $display("%0d counter reads checked for age, oldest %0d clk cycles (%0d pclk cycles)", fresh_reads, max_age_clk,
                 (max_age_clk * CLK_PS + PCLK_PS - 1) / PCLK_PS);
        `CHECK(fresh_reads > 100, "too few counter reads checked")
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

    // watchdog
    initial begin
        repeat (1000) #(5_000_000);
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
