// Port agents and monitors of upam_tb

// Reset state
bit              monitors_on = 1'b0;
bit              core_reset_active = 1'b1;
longint unsigned core_reset_edge = 0;
realtime         core_reset_time = 0.0;
bit              reg_reset_active = 1'b1;
bit              reg_reset_seen = 1'b1;

// Register host state
int              host_request_count = 0;
bit              host_req_seen = 1'b0;
longint unsigned host_req_edge = 0;
longint unsigned host_req_reg_cycle = 0;
longint unsigned host_ack_edge = 0;
longint unsigned host_done_edge = 0;
longint unsigned host_done_reg_cycle = 0;
realtime         host_ack_time = 0.0;

// Register monitor state
logic            monitor_ack = 1'b0;
logic [31:0]     monitor_rdata = '0;

// Readout receiver state
int              ready_mode = READY_ALWAYS;
bit              readout_open = 1'b0;
int              beat_count = 0;
logic [63:0]     beats [0:BEATS-1];
logic            last_valid = 1'b0;
logic            last_ready = 1'b0;
logic            last_last = 1'b0;
logic [63:0]     last_data = '0;
bit              valid_seen = 1'b0;

// AFE driver settings
longint unsigned slice_start [0:3] = '{default: 0};
longint unsigned early_frame_edge = 0;
int              extra_frame_sample = -1;
bit              valid_gaps = 1'b0;
logic [447:0]    burst [0:511];

// Watchdog budget from now, in core cycles
task automatic set_budget(input longint unsigned budget_cycles);
    watchdog_ns = $realtime + real'(budget_cycles) * period_ns;
endtask

// Resets

// Both resets from time 0, at their minimum lengths. The design may start in
// any state, so the monitors start once the core reset has acted.
task automatic power_up_reset();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_reset_active = 1'b1;
    core_reset_edge = 0;
    core_reset_time = 0.0;
    reg_reset_active = 1'b1;
    reg_reset_seen = 1'b1;
    fork
        begin
            clocks(6);
            monitors_on = 1'b1;
        end
    join_none
    clocks(CORE_RESET_CYCLES);
    #(AFE_DELAY_NS);
    rst_n = 1'b1;
    core_reset_active = 1'b0;
    @(posedge reg_clk);
    #(REG_DELAY_NS);
    reg_rst_n = 1'b1;
    reg_reset_active = 1'b0;
endtask

// rst_n alone for its minimum of 32 clk cycles
task automatic core_reset();
    @(posedge clk);
    #(AFE_DELAY_NS);
    rst_n = 1'b0;
    core_reset_active = 1'b1;
    core_reset_edge = cycle;
    core_reset_time = $realtime;
    clocks(CORE_RESET_CYCLES);
    #(AFE_DELAY_NS);
    rst_n = 1'b1;
    core_reset_active = 1'b0;
    readout_open = 1'b0;
endtask

// reg_rst_n alone for its minimum of 4 reg_clk cycles
task automatic reg_reset();
    @(posedge reg_clk);
    #(REG_DELAY_NS);
    reg_rst_n = 1'b0;
    reg_reset_active = 1'b1;
    reg_reset_seen = 1'b1;
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    #(REG_DELAY_NS);
    reg_rst_n = 1'b1;
    reg_reset_active = 1'b0;
endtask

// Both resets together; rst_n sets the length
task automatic both_resets();
    @(posedge clk);
    #(AFE_DELAY_NS);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_reset_active = 1'b1;
    core_reset_edge = cycle;
    core_reset_time = $realtime;
    reg_reset_active = 1'b1;
    reg_reset_seen = 1'b1;
    clocks(CORE_RESET_CYCLES);
    #(AFE_DELAY_NS);
    rst_n = 1'b1;
    core_reset_active = 1'b0;
    readout_open = 1'b0;
    @(posedge reg_clk);
    #(REG_DELAY_NS);
    reg_rst_n = 1'b1;
    reg_reset_active = 1'b0;
endtask

// Register host

// Requests to the register host
bit          host_go = 1'b0;
bit          host_write = 1'b0;
logic [7:0]  host_address = '0;
logic [31:0] host_wdata = '0;
logic [31:0] host_rdata = '0;
bit          host_check = 1'b0;
logic [31:0] host_mask = '0;
logic [31:0] host_expected = '0;
string       host_what = "";

// One four-phase transfer. The host process does the work, so that the many
// callers stay small. Callers take turns: no two use the host at once.
task automatic reg_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    host_write = write;
    host_address = address;
    host_wdata = data;
    host_check = 1'b0;
    host_go = 1'b1;
    wait (!host_go);
    read_data = host_rdata;
endtask

// A read that the host compares under a mask
task automatic reg_check(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected,
                         input string what);
    host_write = 1'b0;
    host_address = address;
    host_check = 1'b1;
    host_mask = mask;
    host_expected = expected;
    host_what = what;
    host_go = 1'b1;
    wait (!host_go);
endtask

// Register host: drives and samples 9 ns after the reg_clk edge, and holds its
// request through any reset until it sees the acknowledge
initial begin : register_host
    int waited;
    forever begin
        wait (host_go);

        @(posedge reg_clk);
        #(REG_DELAY_NS);
        host_req_seen = 1'b0;
        host_req_reg_cycle = reg_cycle;
        host_request_count = host_request_count + 1;
        reg_we = host_write;
        reg_addr = host_address;
        reg_wdata = host_wdata;
        reg_req = 1'b1;

        waited = 0;
        do begin
            @(posedge reg_clk);
            #(REG_DELAY_NS);
            waited = waited + 1;
            if (waited > REG_TIMEOUT)
                abort_run($sformatf("no acknowledge for a %s of address %0h", host_write ? "write" : "read",
                                    host_address));
        end while (reg_ack !== 1'b1);

        host_rdata = reg_rdata;
        host_ack_edge = cycle;
        host_ack_time = $realtime;
        if (host_check && (host_rdata & host_mask) !== host_expected)
            report_error($sformatf("%s: address %02h reads %08h, expected %08h under mask %08h", host_what,
                                   host_address, host_rdata, host_expected, host_mask));

        // Address and data are free once the acknowledge is seen
        reg_req = 1'b0;
        reg_we = random_word() & 1;
        reg_addr = random_word();
        reg_wdata = random_word();

        waited = 0;
        do begin
            @(posedge reg_clk);
            #(REG_DELAY_NS);
            waited = waited + 1;
            if (waited > REG_TIMEOUT)
                abort_run($sformatf("acknowledge stays high after a %s of address %0h",
                                    host_write ? "write" : "read", host_address));
        end while (reg_ack !== 1'b0);

        host_done_edge = cycle;
        host_done_reg_cycle = reg_cycle;
        host_go = 1'b0;
    end
end

task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_transfer(1'b1, address, data, unused);
endtask

task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_transfer(1'b0, address, 32'h0, data);
endtask

task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    reg_check(address, 32'hFFFF_FFFF, expected, what);
endtask

task automatic status_expect(input logic [31:0] mask, input logic [31:0] expected, input string what);
    reg_check(REG_STATUS, mask, expected, what);
endtask

// Polls STATUS until the masked bits equal the value
task automatic status_wait(input logic [31:0] mask, input logic [31:0] expected, input longint unsigned limit_cycles,
                           input string what, output logic [31:0] status);
    longint unsigned start;
    start = cycle;
    forever begin
        reg_read(REG_STATUS, status);
        if ((status & mask) === expected)
            break;
        if (cycle - start > limit_cycles)
            abort_run($sformatf("%s: STATUS %08h after %0d cycles", what, status, cycle - start));
    end
endtask

// First clk edge that sees each request, for latencies counted in core cycles
always @(posedge clk) begin
    if (reg_req === 1'b1 && !host_req_seen) begin
        host_req_seen = 1'b1;
        host_req_edge = cycle;
    end
end

// Register port monitor. It samples 1 ns before the host acts, so it sees the
// request that the design saw at the last edge.
always @(posedge reg_clk) begin
    #(REG_SAMPLE_NS);
    check_register_port();
end

function automatic void check_register_port();
    bit exempt;
    exempt = reg_reset_seen || reg_rst_n !== 1'b1;
    if (monitors_on && !exempt) begin
        if ($isunknown(reg_ack))
            report_error("reg_ack is unknown");
        if (reg_ack === 1'b1 && monitor_ack === 1'b0) begin
            if (reg_req !== 1'b1)
                report_error("reg_ack rose with no request");
            if (core_reset_active && $realtime > core_reset_time + 3.0 * REG_PERIOD_NS + 3.0 * period_ns)
                report_error("reg_ack rose while the core is in reset");
        end
        if (reg_ack === 1'b0 && monitor_ack === 1'b1 && reg_req === 1'b1)
            report_error("reg_ack fell while the request is still high");
        if (reg_ack === 1'b1 && monitor_ack === 1'b1 && reg_rdata !== monitor_rdata)
            report_error($sformatf("reg_rdata changed from %08h to %08h during the acknowledge",
                                   monitor_rdata, reg_rdata));
        if (reg_ack === 1'b1 && $isunknown(reg_rdata))
            report_error("reg_rdata is unknown during the acknowledge");
    end
    monitor_ack = reg_ack;
    monitor_rdata = reg_rdata;
    if (reg_rst_n === 1'b1)
        reg_reset_seen = 1'b0;
endfunction

// Readout receiver and map port monitor, 2.7 ns after each clk edge. A beat
// is taken at the next edge when map_valid is seen here and map_ready is set.
always @(posedge clk) begin
    #(READY_DELAY_NS);
    receive_beat();
end

function automatic void receive_beat();
    logic ready;
    bit   reset_acted;

    reset_acted = core_reset_active && cycle >= core_reset_edge + 6;

    if (monitors_on) begin
        if ($isunknown(map_valid))
            report_error("map_valid is unknown");
        if (reset_acted && map_valid !== 1'b0)
            report_error("map_valid is high while the core is in reset");
        if (map_valid === 1'b1 && !readout_open && !core_reset_active)
            report_error("map_valid is high outside a readout");
        if (map_valid === 1'b1 && last_valid === 1'b1 && last_ready === 1'b0 && !core_reset_active &&
            (map_data !== last_data || map_last !== last_last))
            report_error($sformatf("beat %0d changed while map_ready was low", beat_count));
    end

    if (map_valid === 1'b1)
        valid_seen = 1'b1;

    if (!readout_open || core_reset_active)
        ready = 1'b0;
    else if (ready_mode == READY_ALWAYS)
        ready = 1'b1;
    else if (ready_mode == READY_RANDOM)
        ready = random_below(100) < 60;
    else
        ready = 1'b0;
    map_ready = ready;

    if (map_valid === 1'b1 && ready && readout_open) begin
        if (beat_count < BEATS)
            beats[beat_count] = map_data;
        if (map_last !== (beat_count == BEATS - 1))
            report_error($sformatf("map_last is %b on beat %0d", map_last, beat_count));
        beat_count = beat_count + 1;
        if (beat_count == BEATS)
            readout_open = 1'b0;
    end

    last_valid = map_valid;
    last_ready = ready;
    last_data = map_data;
    last_last = map_last;
endfunction

// AFE driver

// Drives each slice's 512 samples from burst[], 3 ns after the edge before
// the one that takes them. Sample 0 of slice s is taken at edge
// slice_start[s]. With valid_gaps, samples come on about three cycles in
// four, and the idle cycles carry random data and frame bits.
bit burst_go = 1'b0;

task automatic drive_burst();
    wait (!burst_go);
    burst_go = 1'b1;
    wait (!burst_go);
endtask

initial begin : burst_driver
    int  index [0:3];
    bit  done;
    bit  take;
    longint unsigned edge_next;

    forever begin
        wait (burst_go);
        for (int s = 0; s < 4; s++)
            index[s] = 0;

        done = 1'b0;
        while (!done) begin
            @(posedge clk);
            #(AFE_DELAY_NS);
            edge_next = cycle + 1;
            done = 1'b1;
            for (int s = 0; s < 4; s++) begin
                take = index[s] < 512 && edge_next >= slice_start[s] &&
                       (index[s] == 0 || !valid_gaps || random_below(4) != 0);
                if (index[s] == 0 && edge_next > slice_start[s])
                    abort_run($sformatf("testbench late for sample 0 of slice %0d", s));
                if (take) begin
                    afe_valid[s] = 1'b1;
                    afe_frame[s] = index[s] == 0 || index[s] == extra_frame_sample;
                    afe_data[112*s +: 112] = burst[index[s]][112*s +: 112];
                    index[s] = index[s] + 1;
                end else if (early_frame_edge != 0 && edge_next == early_frame_edge) begin
                    afe_valid[s] = 1'b1;
                    afe_frame[s] = 1'b1;
                    afe_data[112*s +: 112] = random_data();
                end else begin
                    afe_valid[s] = 1'b0;
                    afe_frame[s] = valid_gaps ? random_word() & 1 : 1'b0;
                    if (valid_gaps)
                        afe_data[112*s +: 112] = random_data();
                end
                if (index[s] < 512)
                    done = 1'b0;
            end
        end

        @(posedge clk);
        #(AFE_DELAY_NS);
        afe_valid = '0;
        afe_frame = '0;
        burst_go = 1'b0;
    end
end

function automatic logic [111:0] random_data();
    logic [127:0] data;
    data = {random_word(), random_word(), random_word(), random_word()};
    return data[111:0];
endfunction

// Samples of random data with a frame on every slice, ignored by a design
// that is not armed
task automatic drive_unarmed_frames(input int count);
    repeat (count) begin
        @(posedge clk);
        #(AFE_DELAY_NS);
        afe_valid = 4'hF;
        afe_frame = 4'hF;
        for (int s = 0; s < 4; s++)
            afe_data[112*s +: 112] = random_data();
    end
    @(posedge clk);
    #(AFE_DELAY_NS);
    afe_valid = '0;
    afe_frame = '0;
endtask
