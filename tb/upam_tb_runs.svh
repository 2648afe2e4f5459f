// Runs of upam_tb, one per +test name

logic [31:0] id_value = '0;
bit          train_on = 1'b0;

function automatic longint unsigned pixel_period();
    return 1024 / lanes;
endfunction

// Every register at its reset value
task automatic check_reset_values(input string when);
    reg_expect(REG_ID, id_value, when);
    reg_expect(REG_COMMAND, 32'h0, when);
    reg_expect(REG_STATUS, 32'h0, when);
    reg_expect(REG_COMB_PERIOD, 32'd16, when);
    reg_expect(REG_OUTPUT_SHIFT, 32'h0, when);
    reg_expect(REG_REFERENCE_OFFSET, 32'h0, when);
    reg_expect(REG_GRID_ORIGIN, 32'h0, when);
    reg_expect(REG_GRID_STEP, 32'h0, when);
    reg_expect(REG_GRID_COLUMNS, 32'd32, when);
    reg_expect(REG_MAP_PIXELS, 32'd512, when);
    reg_expect(REG_RANGE_COUNT, 32'h0, when);
    reg_expect(REG_BIST_RESULT, 32'h0, when);
    reg_expect(REG_BIST_INJECT, 32'd31, when);
    reg_expect(REG_PROBE_SELECT, 32'h0, when);
    reg_expect(REG_PROBE_DATA, 32'h0, when);
    for (int e = 0; e < 32; e++)
        reg_expect(REG_ELEMENT_POSITION + 8'(e), 32'h0, when);
    for (int i = 0; i < 8; i++)
        reg_expect(REG_APODIZATION + 8'(i), 32'h0, when);
endtask

// workload: sustained 512-pixel map under back-pressure on the readout
task automatic run_workload();
    longint unsigned elapsed;
    longint unsigned pixel_cycles;

    set_budget(60000 + 512 * pixel_period() * 2);
    run_case("workload", 1'b0, READY_RANDOM, 1'b1, elapsed);

    pixel_cycles = elapsed / case_pixels;
    note($sformatf("map of %0d pixels: %0d cycles from command to map_busy low", case_pixels, elapsed));
    $display("FIGURE pixel_cycles %0d", pixel_cycles);
    if (pixel_cycles > pixel_period())
        report_error($sformatf("%0d cycles a pixel at %0d lanes, expected %0d", pixel_cycles, lanes, pixel_period()));
endtask

// virus: the power-virus load, kept free of idle time
task automatic run_virus();
    longint unsigned elapsed;
    set_budget(40000 + 64 * pixel_period() * 2);
    run_case("virus", 1'b0, READY_ALWAYS, 1'b1, elapsed);
endtask

// bist
task automatic bist_run(input int inject, input logic [31:0] expected);
    logic [31:0] status;
    longint unsigned start;

    reg_write(REG_BIST_INJECT, inject);
    reg_expect(REG_BIST_INJECT, inject, "BIST_INJECT");
    reg_write(REG_COMMAND, CMD_BIST);
    start = host_ack_edge;
    reg_read(REG_STATUS, status);
    if (!(status & ST_BIST_BUSY) || (status & ST_BIST_REFUSED))
        report_error($sformatf("BIST not running after its command, STATUS %08h", status));
    status_wait(ST_BIST_BUSY, 32'h0, 40000, "BIST", status);
    if ((status & (ST_BIST_DONE | ST_STICKY)) !== ST_BIST_DONE)
        report_error($sformatf("STATUS after BIST is %08h", status));
    reg_expect(REG_BIST_RESULT, expected, $sformatf("BIST_RESULT with bank %0d corrupted", inject));
    note($sformatf("BIST with BIST_INJECT %0d: %0d cycles", inject, host_ack_edge - start));
endtask

// Harmonic energy of a one-pixel map at zero delay with weight 1 on each
// element of one partition, every other map half 0. A word of ones in any of
// its RF banks makes that energy nonzero, since all its samples are -1.
task automatic rf_energy(input int part, output logic [31:0] energy);
    longint unsigned elapsed;
    int others;

    reg_write(REG_APODIZATION + 8'(2 * part), 32'h0101_0101);
    reg_write(REG_APODIZATION + 8'(2 * part + 1), 32'h0101_0101);
    clear_maps();
    map_run(1, elapsed);
    readout(READY_ALWAYS);
    reg_write(REG_APODIZATION + 8'(2 * part), 32'h0);
    reg_write(REG_APODIZATION + 8'(2 * part + 1), 32'h0);

    energy = beats[0][31:0];
    others = 0;
    for (int i = 0; i < BEATS; i++)
        if (beats[i][63:32] !== 32'h0 || (i % 256 != 0 && beats[i][31:0] !== 32'h0))
            others = others + 1;
    if (others != 0)
        report_error($sformatf("one-pixel map of partition %0d: %0d words beyond pixel 0 are not 0", part, others));
endtask

// March C- ends with every word read as 0, so a run that passes leaves each
// RF bank at zero. With every element at the pixel and weight 1, a one-pixel
// map then reads all 128 words of every element and gives zero energies.
// Element positions, grid origin and reference offset must be 0.
task automatic check_rf_zero(input string what);
    longint unsigned elapsed;

    for (int i = 0; i < 8; i++)
        reg_write(REG_APODIZATION + 8'(i), 32'h0101_0101);
    reg_write(REG_OUTPUT_SHIFT, 32'h0);
    reg_write(REG_MAP_PIXELS, 32'd1);
    clear_maps();
    map_run(1, elapsed);
    readout(READY_ALWAYS);
    compare_zero_maps(what);
    for (int i = 0; i < 8; i++)
        reg_write(REG_APODIZATION + 8'(i), 32'h0);
    reg_write(REG_MAP_PIXELS, 32'd512);
endtask

task automatic run_bist();
    int points [0:2];
    logic [31:0] energy;

    set_budget(170000);
    bist_run(31, BIST_DONE_FLAG);
    check_rf_zero("RF banks after BIST");

    // Each of the 19 banks corrupted in turn, with every fail bit checked
    for (int bank = 0; bank < 19; bank++)
        bist_run(bank, BIST_DONE_FLAG | (32'h1 << bank));

    // Core reset in a BIST run. March C- takes at least 10 x 256 cycles, so
    // every point lies inside the run. The second point lies between the
    // first and the last write of ones, where the reset leaves words of ones
    // in every RF bank.
    points[0] = 40 + random_below(200);
    points[1] = 1000 + random_below(300);
    points[2] = 2200 + random_below(300);
    for (int k = 0; k < 3; k++) begin
        reg_write(REG_COMMAND, CMD_BIST);
        clocks(points[k] - int'(cycle - host_ack_edge));
        core_reset();
        reg_expect(REG_STATUS, 32'h0, "STATUS after a core reset in BIST");
        reg_expect(REG_BIST_RESULT, 32'h0, "BIST_RESULT after a core reset in BIST");
        reg_expect(REG_BIST_INJECT, 32'd31, "BIST_INJECT after a core reset in BIST");
        if (k == 1) begin
            reg_write(REG_MAP_PIXELS, 32'd1);
            for (int part = 0; part < 4; part++) begin
                rf_energy(part, energy);
                if (energy === 32'h0)
                    report_error($sformatf("RF banks of partition %0d hold no word of ones after a reset in BIST",
                                           part));
                else
                    note($sformatf("partition %0d after a reset in BIST: harmonic energy %0d", part, energy));
            end
            reg_write(REG_MAP_PIXELS, 32'd512);
        end
        bist_run(31, BIST_DONE_FLAG);
    end
endtask

// Transfers of a sweep that took effect before and after the reset
int          sweep_before = 0;
int          sweep_after = 0;

// reset_core: one register transfer with rst_n asserted 3 ns after clk edge
// R + offset, where R is the first edge that sees the request. The host
// starts from a reg_clk edge, so R is known before the request rises and
// negative offsets place the reset ahead of it.
task automatic core_reset_trial(input bit write, input int offset);
    logic [31:0]     data;
    logic [31:0]     readback;
    bit              acknowledged_before;
    realtime         ack_time;
    realtime         raise_time;
    longint unsigned request_edge;
    longint          reset_edge;
    longint unsigned seen_edge;
    int              host_delay;
    bit              transfer_done;

    reg_write(REG_COMB_PERIOD, 32'd40);
    data = '0;
    readback = '0;
    ack_time = 0.0;
    seen_edge = 0;
    transfer_done = 1'b0;
    host_delay = offset < -2 ? (-offset) / 3 + 1 : 0;
    @(posedge reg_clk);
    raise_time = $realtime + real'(host_delay + 1) * REG_PERIOD_NS + REG_DELAY_NS;
    request_edge = 0;
    begin
        bit first_done;

        first_done = 1'b0;
        fork
            begin
                repeat (host_delay) @(posedge reg_clk);
                reg_transfer(write, REG_COMB_PERIOD, 32'd24, data);
                ack_time = host_ack_time;
                seen_edge = host_req_edge;
                transfer_done = 1'b1;
                first_done = 1'b1;
            end
        join_none
        @(posedge clk);
        request_edge = cycle + longint'($ceil((raise_time - $realtime) / period_ns));
        reset_edge = longint'(request_edge) + longint'(offset);
        if (longint'(cycle) + 1 > reset_edge)
            abort_run($sformatf("testbench late for rst_n at %0d", offset));
        while (longint'(cycle) + 1 < reset_edge)
            @(posedge clk);
        core_reset();
        wait (transfer_done);
        reg_read(REG_COMB_PERIOD, readback);
        wait (first_done);
    end

    if (seen_edge != request_edge)
        abort_run($sformatf("testbench expected the request at edge %0d, it came at %0d", request_edge, seen_edge));
    acknowledged_before = ack_time < core_reset_time;
    if (write ? readback === 32'd16 : data === 32'd40)
        sweep_before = sweep_before + 1;
    else
        sweep_after = sweep_after + 1;
    if (!write) begin
        if (data !== 32'd40 && data !== 32'd16)
            report_error($sformatf("read with rst_n at %0d returned %08h", offset, data));
        if (acknowledged_before && data !== 32'd40)
            report_error($sformatf("read acknowledged before rst_n at %0d returned %08h", offset, data));
        if (offset < -2 && data !== 32'd16)
            report_error($sformatf("read arriving in the reset (%0d) returned %08h", offset, data));
        if (readback !== 32'd16)
            report_error($sformatf("COMB_PERIOD after rst_n at %0d reads %08h", offset, readback));
    end else begin
        if (readback !== 32'd24 && readback !== 32'd16)
            report_error($sformatf("write with rst_n at %0d left %08h", offset, readback));
        if (acknowledged_before && readback !== 32'd16)
            report_error($sformatf("write acknowledged before rst_n at %0d left %08h", offset, readback));
        if (offset < -2 && readback !== 32'd24)
            report_error($sformatf("write arriving in the reset (%0d) left %08h", offset, readback));
    end
endtask

task automatic core_reset_sweep(input bit write);
    logic [31:0] data;
    int length;
    reg_write(REG_COMB_PERIOD, 32'd40);
    reg_transfer(write, REG_COMB_PERIOD, 32'd40, data);
    length = int'(host_done_edge - host_req_edge);
    sweep_before = 0;
    sweep_after = 0;
    for (int offset = -12; offset <= length + 2; offset++)
        core_reset_trial(write, offset);
    note($sformatf("rst_n over a register %s of %0d clk cycles: %0d taken before the reset, %0d after",
                   write ? "write" : "read", length, sweep_before, sweep_after));
endtask

task automatic run_reset_core();
    longint unsigned elapsed;
    logic [31:0] status;
    bit armed;

    set_budget(120000 + 16 * pixel_period() * 6);
    run_case("range", 1'b0, READY_RANDOM, 1'b0, elapsed);

    // A second map cut by rst_n. The register file returns to its reset
    // state, and the map banks keep every word written before the reset.
    reg_write(REG_COMMAND, CMD_MAP);
    clocks(case_pixels * pixel_period() / 3 + random_below(int'(pixel_period())));
    core_reset();
    reg_expect(REG_STATUS, 32'h0, "STATUS after rst_n in a map");
    reg_expect(REG_COMB_PERIOD, 32'd16, "COMB_PERIOD after rst_n in a map");
    reg_expect(REG_MAP_PIXELS, 32'd512, "MAP_PIXELS after rst_n in a map");
    reg_expect(REG_RANGE_COUNT, 32'h0, "RANGE_COUNT after rst_n in a map");
    readout(READY_RANDOM);
    compare_cut_map("maps after rst_n in a map");

    // In a readout; the map banks keep their words
    open_readout(READY_RANDOM);
    reg_write(REG_COMMAND, CMD_READOUT);
    while (beat_count < 300)
        @(posedge clk);
    core_reset();
    reg_expect(REG_STATUS, 32'h0, "STATUS after rst_n in a readout");
    readout(READY_ALWAYS);
    compare_cut_map("maps after rst_n in a readout");

    // In each cycle of a register read and of a write
    core_reset_sweep(1'b0);
    core_reset_sweep(1'b1);

    // The RF banks keep the capture, so a map after the resets needs no new burst
    setup_case();
    select_probe(0);
    map_run(case_pixels, elapsed);
    check_probe(0, "map after rst_n");
    readout(READY_RANDOM);
    compare_maps("map after rst_n");
    check_range_count();

    // A BIST start held through rst_n runs on all 19 banks. rst_n returns
    // BIST_INJECT to 31, so no bank fails, and the RF banks show that they
    // were tested by holding zeros in place of the capture.
    command_through_reset(CMD_BIST);
    status_wait(ST_BIST_BUSY, 32'h0, 40000, "BIST held through rst_n", status);
    if ((status & (ST_BIST_DONE | ST_STICKY)) !== ST_BIST_DONE)
        report_error($sformatf("STATUS after a BIST start held through rst_n is %08h", status));
    reg_expect(REG_BIST_RESULT, BIST_DONE_FLAG, "BIST_RESULT after a BIST start held through rst_n");
    check_rf_zero("RF banks after a BIST start held through rst_n");

    // An arm held through rst_n, then the case's burst captured into the
    // cleared RF banks and mapped
    command_through_reset(CMD_ARM);
    armed = 1'b0;
    for (int i = 0; i < 8 && !armed; i++) begin
        reg_read(REG_STATUS, status);
        armed = (status & ST_CAPTURE_BUSY) != 0;
    end
    if (!armed) begin
        report_error($sformatf("arm held through rst_n was lost, STATUS %08h", status));
    end else begin
        load_burst(0);
        for (int s = 0; s < 4; s++)
            slice_start[s] = cycle + 3;
        valid_gaps = 1'b0;
        extra_frame_sample = -1;
        early_frame_edge = 0;
        drive_burst();
        wait_capture_done();
        setup_case();
        select_probe(0);
        map_run(case_pixels, elapsed);
        check_probe(0, "map after an arm held through rst_n");
        readout(READY_RANDOM);
        compare_maps("capture after an arm held through rst_n");
        check_range_count();
    end

    capture_reset_sweep();
endtask

// Element that partition s wires to its channel c
function automatic int channel_element(input int s, input int c);
    return 8 * s + (s < 2 ? c : 7 - c);
endfunction

// A burst in which channel c of every partition gets the same samples
task automatic symmetric_burst(input int seed_offset, input bit flip);
    logic [13:0] value;
    for (int j = 0; j < 512; j++) begin
        for (int c = 0; c < 8; c++) begin
            value = 14'((j * 97 + c * 1031 + seed_offset) * 40503 >> 3);
            if (flip)
                value = value ^ 14'(3 * c + 5);
            for (int s = 0; s < 4; s++)
                burst[j][14 * channel_element(s, c) +: 14] = value;
        end
    end
endtask

// Apodization with weight (c + 1) on channel c of partitions 0 to 2 and
// -3 (c + 1) on partition 3, so that x(t) is 0 wherever the four partitions
// hold the same samples in like channels
task automatic twin_weights();
    logic [7:0] weight [0:31];
    for (int s = 0; s < 4; s++)
        for (int c = 0; c < 8; c++)
            weight[channel_element(s, c)] = s == 3 ? 8'(-3 * (c + 1)) : 8'(c + 1);
    for (int i = 0; i < 8; i++)
        reg_write(REG_APODIZATION + 8'(i), {weight[4 * i + 3], weight[4 * i + 2], weight[4 * i + 1], weight[4 * i]});
endtask

// One-pixel map at zero delay with weight 1 on element 0 alone, read at
// sample t through PROBE_DATA
task automatic element_zero_sample(input int t, output logic [31:0] data);
    longint unsigned elapsed;
    for (int i = 0; i < 8; i++)
        reg_write(REG_APODIZATION + 8'(i), i == 0 ? 32'h1 : 32'h0);
    reg_write(REG_PROBE_SELECT, probe_select_value(0, t));
    map_run(1, elapsed);
    reg_read(REG_PROBE_DATA, data);
endtask

// rst_n in a capture, at four edges in a row around sample 200, with a
// strobe on every slice in every cycle. The RF banks keep what was written
// before the reset acts, and since the partitions leave and enter reset
// together and take the same strobes, channel c holds the same samples in
// every partition. The old and new bursts differ in every sample.
task automatic capture_reset_sweep();
    logic [31:0] status;
    logic [31:0] data;
    logic [13:0] expected;
    longint unsigned elapsed;
    longint unsigned first;

    for (int offset = 0; offset < 4; offset++) begin
        symmetric_burst(offset, 1'b0);
        capture_burst(1'b0);

        symmetric_burst(offset, 1'b1);
        reg_write(REG_COMMAND, CMD_ARM);
        status_wait(ST_CAPTURE_BUSY, ST_CAPTURE_BUSY, 2000, "arm before rst_n", status);
        first = cycle + 3;
        for (int s = 0; s < 4; s++)
            slice_start[s] = first;
        valid_gaps = 1'b0;
        extra_frame_sample = -1;
        early_frame_edge = 0;
        begin
            bit first_done;

            first_done = 1'b0;
            fork
                begin
                    drive_burst();
                    first_done = 1'b1;
                end
            join_none
            while (cycle < first + 199 + offset)
                @(posedge clk);
            core_reset();
            wait (first_done);
        end
        status_expect(ST_CAPTURE_BUSY | ST_CAPTURE_DONE, 32'h0, "capture state after rst_n in a capture");

        reg_write(REG_MAP_PIXELS, 32'd1);
        if (offset == 0) begin
            element_zero_sample(0, data);
            expected = burst[0][13:0];
            if (data !== {{18{expected[13]}}, expected})
                report_error($sformatf("sample 0 after rst_n in a capture is %08h, expected %08h from the cut burst",
                                       data, {{18{expected[13]}}, expected}));
            element_zero_sample(511, data);
            expected = burst[511][13:0] ^ 14'd5;
            if (data !== {{18{expected[13]}}, expected})
                report_error($sformatf("sample 511 after rst_n in a capture is %08h, expected %08h from the burst before",
                                       data, {{18{expected[13]}}, expected}));
        end
        twin_weights();
        clear_maps();
        map_run(1, elapsed);
        readout(READY_ALWAYS);
        compare_zero_maps($sformatf("partitions after rst_n %0d edges past sample 199 of a capture", offset));
    end
    note("rst_n in a capture at four edges: every partition kept the same samples");
endtask

// A command whose request rises in the middle of a core reset, eight edges
// after rst_n falls. It must wait and act once the reset ends.
task automatic command_through_reset(input logic [31:0] command);
    bit reset_done;

    reset_done = 1'b0;
    fork
        begin
            core_reset();
            reset_done = 1'b1;
        end
    join_none
    wait (rst_n === 1'b0);
    clocks(8);
    reg_write(REG_COMMAND, command);
    if (host_req_edge >= core_reset_edge + CORE_RESET_CYCLES)
        report_error($sformatf("command %02h: request seen at edge %0d, after rst_n ended", command,
                               host_req_edge - core_reset_edge));
    wait (reset_done);
endtask

// reset_reg: one register transfer with reg_rst_n asserted at the host's
// drive point, offset reg_clk edges after the one that raises the request
// (negative: before it)
task automatic reg_reset_trial(input bit write, input int offset, input logic [31:0] value);
    logic [31:0] data;
    logic [31:0] readback;
    logic [7:0]  address;
    int          host_delay;
    bit          transfer_done;

    address = write ? REG_BIST_INJECT : REG_ID;
    data = '0;
    readback = '0;
    transfer_done = 1'b0;
    host_delay = offset < 0 ? -offset : 0;
    @(posedge reg_clk);
    begin
        bit first_done;

        first_done = 1'b0;
        fork
            begin
                repeat (host_delay) @(posedge reg_clk);
                reg_transfer(write, address, value, data);
                transfer_done = 1'b1;
                first_done = 1'b1;
            end
        join_none
        repeat (host_delay + offset) @(posedge reg_clk);
        reg_reset();
        wait (transfer_done);
        reg_read(address, readback);
        wait (first_done);
    end

    if (!write && data !== id_value)
        report_error($sformatf("ID read with reg_rst_n at %0d returned %08h", offset, data));
    if (write && readback !== value)
        report_error($sformatf("BIST_INJECT write of %0d with reg_rst_n at %0d reads %0d", value, offset, readback));
    if (!write && readback !== id_value)
        report_error($sformatf("ID after reg_rst_n at %0d reads %08h", offset, readback));
endtask

task automatic reg_reset_clear_trial(input int offset);
    logic [31:0] status;
    int          count;

    count = host_request_count;
    begin
        bit first_done;

        first_done = 1'b0;
        fork
            begin
            reg_write(REG_COMMAND, CMD_CLEAR);
                first_done = 1'b1;
            end
        join_none
        wait (host_request_count != count);
        repeat (offset) @(posedge reg_clk);
        reg_reset();
        wait (first_done);
    end
    status_wait(ST_CLEAR_BUSY, 32'h0, 2000, "clear", status);
    if (status & ST_CLEAR_REFUSED) begin
        report_error($sformatf("clear repeated after reg_rst_n at %0d", offset));
        reg_write(REG_STATUS, ST_CLEAR_REFUSED);
    end
endtask

task automatic run_reset_reg();
    logic [31:0] data;
    logic [31:0] status;
    longint unsigned map_start;
    int length;

    set_budget(100000 + 64 * pixel_period() * 2);
    load_case("virus");
    setup_case();
    capture(0, 1'b0);

    // Transfers cut by reg_rst_n while a map runs
    reg_write(REG_COMMAND, CMD_MAP);
    map_start = host_ack_edge;
    reg_read(REG_ID, data);
    length = int'(host_done_reg_cycle - host_req_reg_cycle);
    note($sformatf("reg_rst_n over a register transfer of %0d reg_clk cycles", length));
    for (int offset = -3; offset <= length + 1; offset++)
        reg_reset_trial(1'b0, offset, 32'h0);
    for (int offset = -3; offset <= length + 1; offset++)
        reg_reset_trial(1'b1, offset, 32'(offset + 5));

    // The core kept running
    reg_read(REG_STATUS, status);
    if (!(status & ST_MAP_BUSY) && host_ack_edge - map_start < case_pixels * pixel_period())
        report_error($sformatf("map stopped after %0d cycles of register port resets", host_ack_edge - map_start));
    if (!(status & ST_MAP_BUSY))
        note("the map ended before the register port resets did");
    status_wait(ST_MAP_BUSY, 32'h0, case_pixels * pixel_period() * 2, "map", status);
    reg_write(REG_BIST_INJECT, 32'd31);

    // In a readout, with a read in flight
    open_readout(READY_RANDOM);
    reg_write(REG_COMMAND, CMD_READOUT);
    begin
        bit first_done;

        first_done = 1'b0;
        fork
            begin
                reg_read(REG_ID, data);
                if (data !== id_value)
                    report_error($sformatf("ID read in a readout with reg_rst_n returned %08h", data));
                first_done = 1'b1;
            end
        join_none
        repeat (2) @(posedge reg_clk);
        reg_reset();
        wait (first_done);
    end
    wait_readout();
    compare_maps("readout with reg_rst_n");
    check_range_count();

    // A clear acknowledged once is taken once
    for (int offset = 0; offset <= length + 1; offset++)
        reg_reset_clear_trial(offset);
    readout(READY_ALWAYS);
    compare_zero_maps("maps after the clears");

    test_mode_resets(length);
endtask

// In test_mode the internal resets follow rst_n and reg_rst_n directly
task automatic test_mode_resets(input int length);
    bit valid_after;
    longint unsigned elapsed;

    @(posedge clk);
    #(AFE_DELAY_NS);
    test_mode = 1'b1;
    reg_expect(REG_ID, id_value, "ID in test_mode");
    reg_write(REG_BIST_INJECT, 32'd9);
    reg_expect(REG_BIST_INJECT, 32'd9, "BIST_INJECT written in test_mode");

    // With scan_en low the design works as in functional mode: a capture and
    // the case's map, which need the partitions out of reset
    setup_case();
    capture(0, 1'b0);
    map_run(case_pixels, elapsed);
    readout(READY_RANDOM);
    compare_maps("map in test_mode");
    check_range_count();

    // reg_rst_n over a read and a write
    for (int offset = -3; offset <= length + 1; offset++)
        reg_reset_trial(1'b0, offset, 32'h0);
    for (int offset = -3; offset <= length + 1; offset++)
        reg_reset_trial(1'b1, offset, 32'(offset + 17));

    // rst_n in a stalled readout. The core flops take it at the first clk
    // edge, where the synchronizer would take two more.
    open_readout(READY_STALL);
    reg_write(REG_COMMAND, CMD_READOUT);
    while (!valid_seen)
        @(posedge clk);
    clocks(4);
    valid_after = 1'b1;
    begin
        bit first_done;

        first_done = 1'b0;
        fork
            begin
                wait (rst_n === 1'b0);
                @(posedge clk);
                #(READY_DELAY_NS);
                valid_after = map_valid;
                first_done = 1'b1;
            end
        join_none
        core_reset();
        wait (first_done);
    end
    if (valid_after !== 1'b0)
        report_error("map_valid is still high at the first clk edge after rst_n fell in test_mode");
    reg_expect(REG_STATUS, 32'h0, "STATUS after rst_n in test_mode");
    reg_expect(REG_BIST_INJECT, 32'd31, "BIST_INJECT after rst_n in test_mode");

    // Back to functional mode once the synchronizers hold the released resets
    clocks(8);
    #(AFE_DELAY_NS);
    test_mode = 1'b0;
    reg_expect(REG_ID, id_value, "ID after test_mode");
endtask

// reset_both: both resets at minimum length from the state that a run left
task automatic both_resets_with_read(input string when);
    logic [31:0] data;
    begin
        bit first_done;

        first_done = 1'b0;
        fork
            begin
                reg_read(REG_ID, data);
                if (data !== id_value)
                    report_error($sformatf("ID read across both resets %s returned %08h", when, data));
                first_done = 1'b1;
            end
        join_none
        repeat (2) @(posedge reg_clk);
        both_resets();
        wait (first_done);
    end
    check_reset_values($sformatf("after both resets %s", when));
endtask

task automatic run_reset_both();
    longint unsigned elapsed;

    set_budget(120000 + 8 * pixel_period() * 8);
    check_reset_values("after power-up");

    // In a capture
    load_case("align");
    setup_case();
    load_burst(0);
    reg_write(REG_COMMAND, CMD_ARM);
    for (int s = 0; s < 4; s++)
        slice_start[s] = cycle + 3;
    valid_gaps = 1'b0;
    begin
        bit first_done;

        first_done = 1'b0;
        fork
            begin
            drive_burst();
                first_done = 1'b1;
            end
        join_none
        clocks(200);
        both_resets_with_read("in a capture");
        wait (first_done);
    end
    run_case("align", 1'b0, READY_RANDOM, 1'b0, elapsed);

    // In a map
    reg_write(REG_COMMAND, CMD_MAP);
    clocks(case_pixels * pixel_period() / 2);
    both_resets_with_read("in a map");
    run_case("align", 1'b1, READY_ALWAYS, 1'b0, elapsed);

    // In a stalled readout
    open_readout(READY_STALL);
    reg_write(REG_COMMAND, CMD_READOUT);
    while (!valid_seen)
        @(posedge clk);
    clocks(10);
    both_resets_with_read("in a readout");
    run_case("align", 1'b0, READY_RANDOM, 1'b0, elapsed);
endtask

// collisions: every row of the table of commands that meet
task automatic value_refused(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] previous;
    reg_read(address, previous);
    reg_write(address, value);
    reg_expect(address, previous, $sformatf("after a refused value %0d", value));
    status_expect(ST_STICKY, ST_VALUE_REFUSED, $sformatf("value %0d at %02h", value, address));
    reg_write(REG_STATUS, ST_VALUE_REFUSED);
endtask

task automatic value_accepted(input logic [7:0] address, input logic [31:0] value);
    reg_write(address, value);
    reg_expect(address, value, $sformatf("after a value of %0d", value));
    status_expect(ST_STICKY, 32'h0, $sformatf("value %0d at %02h", value, address));
endtask

task automatic commands(input logic [31:0] first, input logic [31:0] second, input logic [31:0] third,
                        input logic [31:0] fourth, input logic [31:0] fifth);
    reg_write(REG_COMMAND, first);
    if (second != 0)
        reg_write(REG_COMMAND, second);
    if (third != 0)
        reg_write(REG_COMMAND, third);
    if (fourth != 0)
        reg_write(REG_COMMAND, fourth);
    if (fifth != 0)
        reg_write(REG_COMMAND, fifth);
endtask

task automatic run_collisions();
    logic [31:0] status;
    logic [31:0] remaining;
    logic [7:0]  unlisted [0:6];
    logic [7:0]  config_address [0:8];
    logic [31:0] config_value [0:8];
    longint unsigned start;
    longint unsigned elapsed;
    longint unsigned map_cycles;

    set_budget(150000 + 16 * pixel_period() * 8);
    load_case("range");
    map_cycles = case_pixels * pixel_period();
    write_case_registers();

    // Values out of range
    value_refused(REG_COMB_PERIOD, 32'd7);
    value_refused(REG_COMB_PERIOD, 32'd65);
    value_refused(REG_COMB_PERIOD, 32'd0);
    value_refused(REG_COMB_PERIOD, 32'd127);
    value_refused(REG_GRID_COLUMNS, 32'd0);
    value_refused(REG_GRID_COLUMNS, 32'd513);
    value_refused(REG_GRID_COLUMNS, 32'd1023);
    value_refused(REG_MAP_PIXELS, 32'd0);
    value_refused(REG_MAP_PIXELS, 32'd513);
    value_refused(REG_MAP_PIXELS, 32'd1023);
    value_accepted(REG_COMB_PERIOD, 32'd8);
    value_accepted(REG_COMB_PERIOD, 32'd64);
    value_accepted(REG_GRID_COLUMNS, 32'd1);
    value_accepted(REG_GRID_COLUMNS, 32'd512);
    value_accepted(REG_MAP_PIXELS, 32'd1);
    value_accepted(REG_MAP_PIXELS, 32'd512);
    write_case_registers();

    // Unlisted addresses read 0 and ignore writes
    unlisted = '{8'h03, 8'h10, 8'h1F, 8'h48, 8'h60, 8'h80, 8'hFF};
    for (int i = 0; i < 7; i++) begin
        reg_write(unlisted[i], 32'hFFFF_FFFF);
        reg_expect(unlisted[i], 32'h0, "unlisted address");
    end
    reg_write(REG_COMMAND, 32'h0);
    reg_expect(REG_COMMAND, 32'h0, "COMMAND");
    for (int i = 0; i < case_write_count; i++)
        reg_expect(case_writes[i][39:32], case_writes[i][31:0], "register after writes to unlisted addresses");
    status_expect(32'hFFFF_FFFF, 32'h0, "STATUS after writes to unlisted addresses");

    // Frames while not armed
    drive_unarmed_frames(40);
    status_expect(ST_CAPTURE_BUSY | ST_CAPTURE_DONE, 32'h0, "frames while not armed");

    // A clear refuses map, clear, readout and BIST. It takes 256 cycles,
    // and these writes come well inside them.
    reg_write(REG_COMMAND, CMD_CLEAR);
    start = host_ack_edge;
    commands(CMD_MAP, CMD_CLEAR, CMD_READOUT, CMD_BIST, 0);
    if (host_ack_edge - start > 200)
        report_error($sformatf("four register writes took %0d cycles", host_ack_edge - start));
    status_expect(ST_STICKY | ST_MAP_BUSY | ST_READOUT_BUSY | ST_BIST_BUSY | ST_BIST_DONE,
                  ST_MAP_REFUSED | ST_CLEAR_REFUSED | ST_READOUT_REFUSED | ST_BIST_REFUSED,
                  "commands during a clear");
    status_wait(ST_CLEAR_BUSY, 32'h0, 2000, "clear", status);

    // Sticky bits clear one at a time
    remaining = ST_MAP_REFUSED | ST_CLEAR_REFUSED | ST_READOUT_REFUSED | ST_BIST_REFUSED;
    reg_write(REG_STATUS, 32'h0);
    status_expect(ST_STICKY, remaining, "STATUS after writing 0");
    reg_write(REG_STATUS, 32'h7F);
    status_expect(ST_STICKY | ST_BUSY | ST_CAPTURE_DONE | ST_BIST_DONE, remaining, "STATUS after writing its low bits");
    for (int b = 9; b <= 12; b++) begin
        reg_write(REG_STATUS, 32'h1 << b);
        remaining = remaining & ~(32'h1 << b);
        status_expect(ST_STICKY, remaining, $sformatf("STATUS after clearing bit %0d", b));
    end

    // Arm and map in one write: the arm starts a capture, then the map is refused
    reg_write(REG_COMMAND, CMD_ARM | CMD_MAP);
    status_expect(ST_CAPTURE_BUSY | ST_MAP_BUSY | ST_STICKY, ST_CAPTURE_BUSY | ST_MAP_REFUSED, "arm and map in one write");
    reg_write(REG_STATUS, ST_MAP_REFUSED);

    // While armed, map and BIST are refused, readout and clear are taken
    commands(CMD_MAP, CMD_BIST, 0, 0, 0);
    status_expect(ST_STICKY | ST_MAP_BUSY | ST_BIST_BUSY, ST_MAP_REFUSED | ST_BIST_REFUSED, "map and BIST while armed");
    reg_write(REG_STATUS, ST_STICKY);
    readout(READY_RANDOM);
    compare_zero_maps("readout while armed");
    clear_maps();
    status_expect(ST_CAPTURE_BUSY | ST_CAPTURE_DONE | ST_STICKY, ST_CAPTURE_BUSY, "clear while armed");

    // An arm restarts the capture while armed and while capturing
    reg_write(REG_COMMAND, CMD_ARM);
    for (int j = 0; j < 512; j++)
        for (int s = 0; s < 4; s++)
            burst[j][112*s +: 112] = random_data();
    for (int s = 0; s < 4; s++)
        slice_start[s] = cycle + 3 + random_below(4);
    valid_gaps = 1'b1;
    extra_frame_sample = -1;
    begin
        bit first_done;

        first_done = 1'b0;
        fork
            begin
            drive_burst();
                first_done = 1'b1;
            end
        join_none
        clocks(150);
        reg_write(REG_COMMAND, CMD_ARM);
        wait (first_done);
    end
    status_expect(ST_CAPTURE_BUSY | ST_CAPTURE_DONE | ST_STICKY, ST_CAPTURE_BUSY, "arm while capturing");

    // The real burst, with a frame on sample 100 that is ignored
    load_burst(0);
    for (int s = 0; s < 4; s++)
        slice_start[s] = cycle + 3 + random_below(6);
    extra_frame_sample = 100;
    drive_burst();
    extra_frame_sample = -1;
    wait_capture_done();
    drive_unarmed_frames(40);
    status_expect(ST_CAPTURE_BUSY | ST_CAPTURE_DONE | ST_STICKY, ST_CAPTURE_DONE, "frames after the capture");

    // A map refuses every command and every configuration write
    config_address = '{REG_COMB_PERIOD, REG_OUTPUT_SHIFT, REG_REFERENCE_OFFSET, REG_GRID_ORIGIN, REG_GRID_STEP,
                       REG_GRID_COLUMNS, REG_MAP_PIXELS, REG_ELEMENT_POSITION + 8'd5, REG_APODIZATION + 8'd3};
    for (int i = 0; i < 9; i++)
        reg_read(config_address[i], config_value[i]);
    select_probe(0);
    reg_write(REG_COMMAND, CMD_MAP);
    start = host_ack_edge;
    begin
        bit first_done;

        first_done = 1'b0;
        fork
            begin
            drive_unarmed_frames(100);
                first_done = 1'b1;
            end
        join_none
        commands(CMD_ARM, CMD_MAP, CMD_CLEAR, CMD_READOUT, CMD_BIST);
        wait (first_done);
    end
    for (int i = 0; i < 9; i++)
        reg_write(config_address[i], config_value[i] ^ 32'h1);
    reg_write(REG_BIST_INJECT, 32'd7);
    reg_expect(REG_BIST_INJECT, 32'd7, "BIST_INJECT written in a map");
    reg_write(REG_BIST_INJECT, 32'd31);
    for (int i = 0; i < 9; i++)
        reg_expect(config_address[i], config_value[i], "configuration register written in a map");
    if (host_ack_edge - start + 100 > map_cycles)
        abort_run($sformatf("map checks took %0d of the map's %0d cycles", host_ack_edge - start, map_cycles));
    status_expect(ST_STICKY | ST_MAP_BUSY | ST_CAPTURE_BUSY | ST_CAPTURE_DONE,
                  ST_MAP_BUSY | ST_CAPTURE_DONE | ST_ARM_REFUSED | ST_MAP_REFUSED | ST_CLEAR_REFUSED |
                  ST_READOUT_REFUSED | ST_BIST_REFUSED | ST_CONFIG_REFUSED, "commands and writes during a map");
    reg_write(REG_STATUS, ST_STICKY);
    status_expect(ST_STICKY, 32'h0, "STATUS after clearing every sticky bit");
    status_wait(ST_MAP_BUSY, 32'h0, map_cycles * 2, "map", status);
    check_probe(0, "map with refused commands");

    // A stalled readout refuses map, clear, readout and BIST, then completes unmixed
    open_readout(READY_STALL);
    reg_write(REG_COMMAND, CMD_READOUT);
    start = cycle;
    while (!valid_seen) begin
        @(posedge clk);
        if (cycle - start > 2000)
            abort_run("no beat after the readout command");
    end
    commands(CMD_MAP, CMD_CLEAR, CMD_READOUT, CMD_BIST, 0);
    status_expect(ST_STICKY | ST_READOUT_BUSY | ST_MAP_BUSY | ST_CLEAR_BUSY | ST_BIST_BUSY,
                  ST_READOUT_BUSY | ST_MAP_REFUSED | ST_CLEAR_REFUSED | ST_READOUT_REFUSED | ST_BIST_REFUSED,
                  "commands during a stalled readout");
    if (beat_count != 0)
        report_error($sformatf("%0d beats taken with map_ready low", beat_count));
    ready_mode = READY_RANDOM;
    wait_readout();
    compare_maps("readout after refused commands");
    reg_write(REG_STATUS, ST_STICKY);

    // Clear and readout in one write: the readout is refused
    reg_write(REG_COMMAND, CMD_CLEAR | CMD_READOUT);
    status_expect(ST_STICKY | ST_READOUT_BUSY, ST_READOUT_REFUSED, "clear and readout in one write");
    status_wait(ST_CLEAR_BUSY, 32'h0, 2000, "clear", status);
    reg_write(REG_STATUS, ST_STICKY);
    readout(READY_ALWAYS);
    compare_zero_maps("readout after clear and readout in one write");

    // Map and clear in one write: the clear is refused
    reg_write(REG_COMMAND, CMD_MAP | CMD_CLEAR);
    status_expect(ST_STICKY | ST_MAP_BUSY | ST_CLEAR_BUSY, ST_MAP_BUSY | ST_CLEAR_REFUSED, "map and clear in one write");
    status_wait(ST_MAP_BUSY, 32'h0, map_cycles * 2, "map", status);
    reg_write(REG_STATUS, ST_STICKY);
    readout(READY_RANDOM);
    compare_maps("map after map and clear in one write");

    // BIST refuses every command
    reg_write(REG_COMMAND, CMD_BIST);
    commands(CMD_ARM, CMD_MAP, CMD_CLEAR, CMD_READOUT, CMD_BIST);
    status_expect(ST_STICKY | ST_BIST_BUSY | ST_CAPTURE_BUSY | ST_MAP_BUSY | ST_CLEAR_BUSY | ST_READOUT_BUSY,
                  ST_BIST_BUSY | ST_ARM_REFUSED | ST_MAP_REFUSED | ST_CLEAR_REFUSED | ST_READOUT_REFUSED |
                  ST_BIST_REFUSED, "commands during BIST");
    status_wait(ST_BIST_BUSY, 32'h0, 40000, "BIST", status);
    reg_expect(REG_BIST_RESULT, BIST_DONE_FLAG, "BIST_RESULT");
    reg_write(REG_STATUS, ST_STICKY);
    status_expect(ST_STICKY | ST_BUSY, 32'h0, "STATUS at the end");
endtask

// align: partitions take the first frame in the same cycle

// Frame on every slice in every cycle. Element 0 carries the edge number
// modulo 128, elements 8, 16 and 24 modulo 8, in separate bit fields of the
// beam sample x(0) at zero delay.
task automatic drive_frame_train();
    longint unsigned edge_next;
    while (train_on) begin
        @(posedge clk);
        #(AFE_DELAY_NS);
        edge_next = cycle + 1;
        afe_valid = 4'hF;
        afe_frame = 4'hF;
        afe_data = '0;
        afe_data[0 +: 14] = 14'(edge_next % 128);
        afe_data[112 +: 14] = 14'((edge_next % 8) << 7);
        afe_data[224 +: 14] = 14'((edge_next % 8) << 10);
        afe_data[336 +: 14] = 14'((edge_next % 8) << 10);
    end
    @(posedge clk);
    #(AFE_DELAY_NS);
    afe_valid = '0;
    afe_frame = '0;
endtask

// Edges from the first that sees the arm's request to the first frame taken
task automatic calibrate_arm(output longint unsigned latency);
    logic [31:0] data;
    longint unsigned elapsed;
    longint unsigned arm_edge;
    int first_field;
    int field1;
    int field2;
    int field3;

    reg_write(REG_APODIZATION + 8'd0, 32'd1);
    reg_write(REG_APODIZATION + 8'd2, 32'd1);
    reg_write(REG_APODIZATION + 8'd4, 32'd1);
    reg_write(REG_APODIZATION + 8'd6, 32'd8);
    reg_write(REG_MAP_PIXELS, 32'd1);
    reg_write(REG_PROBE_SELECT, 32'd0);

    train_on = 1'b1;
    begin
        bit first_done;

        first_done = 1'b0;
        fork
            begin
            drive_frame_train();
                first_done = 1'b1;
            end
        join_none
        clocks(4);
        reg_write(REG_COMMAND, CMD_ARM);
        arm_edge = host_req_edge;
        while (cycle < arm_edge + 128 + 600)
            @(posedge clk);
        train_on = 1'b0;
        wait (first_done);
    end
    wait_capture_done();
    map_run(1, elapsed);
    reg_read(REG_PROBE_DATA, data);

    first_field = data[6:0];
    field1 = data[9:7];
    field2 = data[12:10];
    field3 = data[15:13];
    if (data[31:16] != 0 || field1 != first_field % 8 || field2 != first_field % 8 || field3 != first_field % 8)
        report_error($sformatf("partitions took their first frames at different edges: x(0) = %08h", data));
    latency = (longint'(first_field) - longint'(arm_edge % 128) + 128) % 128;
    note($sformatf("first frame taken %0d edges after the edge that sees the arm's request", latency));
    if (latency < 3)
        abort_run("arm latency too short for the timed frames");

    for (int i = 0; i < 8; i++)
        reg_write(REG_APODIZATION + 8'(i), 32'h0);
endtask

// Arm, then sample 0 of slice s offset[s] edges after the arm takes effect.
// With early set, a frame one edge before it is taken is ignored.
task automatic timed_capture(input longint unsigned latency, input int offset0, input int offset1,
                             input int offset2, input int offset3, input bit early);
    longint unsigned first;
    int count;

    load_burst(0);
    valid_gaps = 1'b0;
    extra_frame_sample = -1;
    count = host_request_count;
    begin
        bit first_done;

        first_done = 1'b0;
        fork
            begin
            reg_write(REG_COMMAND, CMD_ARM);
                first_done = 1'b1;
            end
        join_none
        wait (host_request_count != count && host_req_seen);
        first = host_req_edge + latency;
        slice_start[0] = first + offset0;
        slice_start[1] = first + offset1;
        slice_start[2] = first + offset2;
        slice_start[3] = first + offset3;
        early_frame_edge = early ? first - 1 : 0;
        drive_burst();
        early_frame_edge = 0;
        wait (first_done);
    end
    wait_capture_done();
endtask

task automatic run_align();
    longint unsigned latency;
    longint unsigned elapsed;
    int offsets [0:3][0:3];

    set_budget(150000 + 8 * pixel_period() * 8 + 40 * pixel_period() * 2);
    calibrate_arm(latency);

    load_case("align");
    write_case_registers();
    offsets = '{'{1, 1, 1, 1}, '{2, 2, 2, 2}, '{2, 1, 1, 2}, '{1, 2, 2, 1}};
    for (int v = 0; v < 4; v++) begin
        clear_maps();
        reg_write(REG_STATUS, ST_RANGE_CLEAR);
        timed_capture(latency, offsets[v][0], offsets[v][1], offsets[v][2], offsets[v][3], v == 0);
        if (v == 0)
            select_probe(0);
        map_run(case_pixels, elapsed);
        if (v == 0)
            check_probe(0, "full map");
        readout(v % 2 ? READY_RANDOM : READY_ALWAYS);
        compare_maps($sformatf("align, frames %0d %0d %0d %0d edges after the arm", offsets[v][0], offsets[v][1],
                               offsets[v][2], offsets[v][3]));
        check_range_count();
    end
    check_probes_by_pixel(1);
endtask

// range: out-of-range delays, with every written register read back
task automatic run_range();
    longint unsigned elapsed;

    set_budget(60000 + 16 * pixel_period() * 2 + 4 * pixel_period() * 2);
    load_case("range");
    setup_case();
    for (int i = 0; i < case_write_count; i++)
        reg_expect(case_writes[i][39:32], case_writes[i][31:0], "register read back");
    capture(0, 1'b1);
    select_probe(0);
    map_run(case_pixels, elapsed);
    check_probe(0, "full map");
    readout(READY_RANDOM);
    compare_maps("range");
    check_range_count();

    // Only bit 16 of a STATUS write clears RANGE_COUNT
    reg_write(REG_STATUS, ~ST_RANGE_CLEAR);
    check_range_count();
    reg_write(REG_STATUS, ST_RANGE_CLEAR);
    reg_expect(REG_RANGE_COUNT, 32'h0, "RANGE_COUNT after its clear");

    check_probes_by_pixel(1);
endtask

// accumulate: three bursts into one map with saturation, then D = 64
// Combs at periods of every residue modulo the lane count. Elements 0 and 29
// sit at the pixel, so their delay is 0 and x(t) = -3 S_0(t) + 2 S_29(t),
// and the bench computes the three energies itself.
task automatic comb_period_sweep();
    int          periods [0:5];
    longint      x [0:511];
    longint      h;
    longint      u;
    longint      b;
    logic [63:0] energy [0:2];
    logic [31:0] expected;
    longint unsigned elapsed;
    int          shift;
    int          others;

    shift = 10;
    periods = '{9, 10, 11, 37, 50, 63};
    for (int i = 0; i < 8; i++)
        reg_write(REG_APODIZATION + 8'(i), i == 0 ? 32'h0000_00FD : i == 7 ? 32'h0000_0200 : 32'h0);
    reg_write(REG_ELEMENT_POSITION + 8'd0, 32'h0);
    reg_write(REG_ELEMENT_POSITION + 8'd29, 32'h0);
    reg_write(REG_GRID_ORIGIN, 32'h0);
    reg_write(REG_REFERENCE_OFFSET, 32'h0);
    reg_write(REG_OUTPUT_SHIFT, shift);
    reg_write(REG_MAP_PIXELS, 32'd1);

    for (int j = 0; j < 512; j++) begin
        for (int s = 0; s < 4; s++)
            burst[j][112*s +: 112] = random_data();
        x[j] = -3 * longint'($signed(burst[j][13:0])) + 2 * longint'($signed(burst[j][14*29 +: 14]));
    end
    capture_burst(1'b1);

    foreach (periods[k]) begin
        energy = '{default: 64'h0};
        for (int t = 0; t < 512; t++) begin
            h = x[t] + (t >= periods[k] ? x[t - periods[k]] : 0);
            u = x[t] - (t >= periods[k] ? x[t - periods[k]] : 0);
            b = x[t] - (t >= 2 * periods[k] ? x[t - 2 * periods[k]] : 0);
            energy[0] = energy[0] + 64'(h * h);
            energy[1] = energy[1] + 64'(u * u);
            energy[2] = energy[2] + 64'(b * b);
        end

        reg_write(REG_COMB_PERIOD, periods[k]);
        clear_maps();
        map_run(1, elapsed);
        readout(READY_RANDOM);

        for (int band = 0; band < 3; band++) begin
            expected = (energy[band] >> shift) > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : 32'(energy[band] >> shift);
            if (beats[256 * band][31:0] !== expected)
                report_error($sformatf("D = %0d: band %0d of pixel 0 is %08h, expected %08h", periods[k], band,
                                       beats[256 * band][31:0], expected));
        end
        others = 0;
        for (int i = 0; i < BEATS; i++)
            if (beats[i][63:32] !== 32'h0 || (i % 256 != 0 && beats[i][31:0] !== 32'h0))
                others = others + 1;
        if (others != 0)
            report_error($sformatf("D = %0d: %0d words beyond pixel 0 are not 0", periods[k], others));
    end
    note($sformatf("combs checked at %0d periods", $size(periods)));
endtask

task automatic run_accumulate();
    longint unsigned elapsed;
    set_budget(140000 + 16 * pixel_period() * 8 + 8 * pixel_period() * 2);
    run_case("accumulate", 1'b1, READY_RANDOM, 1'b1, elapsed);
    run_case("comb64", 1'b1, READY_ALWAYS, 1'b1, elapsed);
    comb_period_sweep();
endtask

// saturation: STATUS bits 17 to 19

// Stimuli at D = 8. Elements 0 and 1 sit at every in-range pixel
// with weights 127 and 1, so x(t) = 127 S_0(t) + S_1(t). A pattern on the
// first 400 samples favours one band (constant: harmonic, period 2D:
// ultraharmonic, period 4D: broadband), and four impulses from sample 420 on
// trim the energy. Their comb outputs never overlap, so each band's energy is
// the pattern's times the scale squared plus twice the impulses squared.
localparam int              SATURATION_PERIOD = 8;
localparam int              PATTERN_LENGTH    = 400;
localparam int              IMPULSE_FIRST     = 420;
localparam int              IMPULSE_SPACING   = 20;
localparam int              BOUNDARY_SHIFT    = 8;
localparam int              TRACKED_PIXELS    = 8;
localparam longint unsigned HALF_MAX          = 64'hFFFF_FFFF;
localparam logic [31:0]     APODIZATION_PAIR  = 32'h0000_017F;

longint          saturation_x [0:511];
longint          impulse_height [0:3];
longint unsigned band_energy [0:2];
longint unsigned expected_half [0:2][0:TRACKED_PIXELS-1];
logic [31:0]     expected_flags = '0;
int              saturation_shift = 0;

function automatic logic [31:0] band_flag(input int band);
    return ST_HARMONIC_SATURATED << band;
endfunction

function automatic longint unsigned square_root(input longint unsigned value);
    longint unsigned remainder;
    longint unsigned root;
    longint unsigned place;

    remainder = value;
    root = 0;
    place = 64'h4000_0000_0000_0000;
    while (place > remainder)
        place = place >> 2;
    while (place != 0) begin
        if (remainder >= root + place) begin
            remainder = remainder - root - place;
            root = (root >> 1) + place;
        end else begin
            root = root >> 1;
        end
        place = place >> 2;
    end
    return root;
endfunction

function automatic longint band_pattern(input int band, input int t);
    if (t >= PATTERN_LENGTH)
        return 0;
    if (band == 0)
        return 1;
    if (band == 1)
        return (t / SATURATION_PERIOD) % 2 == 0 ? 1 : -1;
    return (t / (2 * SATURATION_PERIOD)) % 2 == 0 ? 1 : -1;
endfunction

function automatic void comb_energies();
    longint delayed;
    longint delayed_twice;
    longint h;
    longint u;
    longint b;

    for (int band = 0; band < 3; band++)
        band_energy[band] = 0;
    for (int t = 0; t < 512; t++) begin
        delayed = t >= SATURATION_PERIOD ? saturation_x[t - SATURATION_PERIOD] : 0;
        delayed_twice = t >= 2 * SATURATION_PERIOD ? saturation_x[t - 2 * SATURATION_PERIOD] : 0;
        h = saturation_x[t] + delayed;
        u = saturation_x[t] - delayed;
        b = saturation_x[t] - delayed_twice;
        band_energy[0] = band_energy[0] + 64'(h * h);
        band_energy[1] = band_energy[1] + 64'(u * u);
        band_energy[2] = band_energy[2] + 64'(b * b);
    end
endfunction

// burst[] and the energies for a pattern scale and impulse_height[]
function automatic void saturation_burst(input int band, input longint scale);
    longint coarse;
    longint fine;

    for (int t = 0; t < 512; t++)
        saturation_x[t] = scale * band_pattern(band, t);
    for (int i = 0; i < 4; i++)
        saturation_x[IMPULSE_FIRST + IMPULSE_SPACING * i] = impulse_height[i];
    for (int t = 0; t < 512; t++) begin
        coarse = saturation_x[t] >= 0 ? (saturation_x[t] + 63) / 127 : -((63 - saturation_x[t]) / 127);
        fine = saturation_x[t] - 127 * coarse;
        if (coarse < -8192 || coarse > 8191)
            abort_run($sformatf("x(%0d) = %0d is beyond two elements", t, saturation_x[t]));
        burst[t] = '0;
        burst[t][13:0] = 14'(coarse);
        burst[t][27:14] = 14'(fine);
    end
    comb_energies();
endfunction

// The pattern alone at OUTPUT_SHIFT 0, scaled to about 1.25 x 2^32
function automatic void saturating_burst(input int band);
    impulse_height = '{default: 0};
    saturation_burst(band, 1);
    saturation_burst(band, longint'(square_root(64'h1_4000_0000 / band_energy[band])));
endfunction

// Scale and impulses that put the band's energy >> shift at exactly the
// target. The greedy search aims at the middle of the target's window.
function automatic void exact_burst(input int band, input longint unsigned target, input int shift);
    longint unsigned pattern_energy;
    longint unsigned aim;
    longint unsigned scale;
    longint unsigned remainder;
    longint unsigned height;

    impulse_height = '{default: 0};
    saturation_burst(band, 1);
    pattern_energy = band_energy[band];
    aim = (target << shift) + ((64'h1 << shift) >> 1);
    scale = square_root(aim / pattern_energy);
    remainder = aim - pattern_energy * scale * scale;
    for (int i = 0; i < 4; i++) begin
        height = square_root(remainder / 2);
        impulse_height[i] = longint'(height);
        remainder = remainder - 2 * height * height;
    end
    saturation_burst(band, longint'(scale));
    if ((band_energy[band] >> shift) != target)
        abort_run($sformatf("band %0d energy %0d misses %0d at shift %0d", band, band_energy[band], target, shift));
endfunction

// The bench's own map update. Pixels from first on get the stimulus'
// energies and the pixels before it none.
function automatic void expect_map(input int pixels, input int first);
    longint unsigned shifted;
    longint unsigned total;

    for (int p = 0; p < pixels; p++) begin
        for (int band = 0; band < 3; band++) begin
            shifted = p >= first ? band_energy[band] >> saturation_shift : 0;
            total = expected_half[band][p] + (shifted > HALF_MAX ? HALF_MAX : shifted);
            if (shifted > HALF_MAX || total > HALF_MAX)
                expected_flags = expected_flags | band_flag(band);
            expected_half[band][p] = total > HALF_MAX ? HALF_MAX : total;
        end
    end
endfunction

function automatic void check_flags(input logic [31:0] status, input string what);
    if ((status & (ST_SATURATED | ST_UNUSED)) !== expected_flags)
        report_error($sformatf("%s: STATUS %08h, flags %05h expected", what, status, expected_flags));
endfunction

// Every element at (0, 0). With last_only, pixel p lies 16 p sixteenths
// along x and REFERENCE_OFFSET is that of the last pixel, so every pixel
// before it has all its delays below 0 and energies of 0.
task automatic saturation_setup(input int shift, input int pixels, input bit last_only);
    reg_write(REG_COMB_PERIOD, SATURATION_PERIOD);
    reg_write(REG_APODIZATION, APODIZATION_PAIR);
    reg_write(REG_OUTPUT_SHIFT, shift);
    reg_write(REG_GRID_STEP, last_only ? 32'd16 : 32'd0);
    reg_write(REG_REFERENCE_OFFSET, last_only ? 16 * (pixels - 1) : 0);
    reg_write(REG_MAP_PIXELS, pixels);
    saturation_shift = shift;
endtask

task automatic saturation_clear();
    clear_maps();
    for (int band = 0; band < 3; band++)
        for (int p = 0; p < TRACKED_PIXELS; p++)
            expected_half[band][p] = 0;
    status_expect(ST_SATURATED | ST_UNUSED, expected_flags, "flags after a clear");
endtask

task automatic clear_flags(input logic [31:0] bits, input string what);
    reg_write(REG_STATUS, bits);
    expected_flags = expected_flags & ~bits;
    status_expect(ST_SATURATED | ST_UNUSED, expected_flags, what);
endtask

// A map, then STATUS read back to back until map_busy falls. The first read
// that shows it low must show every flag of the map.
task automatic saturation_map(input int pixels, input int first, input logic [31:0] intended, input string what);
    logic [31:0] status;
    longint unsigned start;

    expect_map(pixels, first);
    if (expected_flags !== intended)
        abort_run($sformatf("%s: the stimulus gives flags %05h, not %05h", what, expected_flags, intended));
    reg_write(REG_COMMAND, CMD_MAP);
    start = host_ack_edge;
    reg_read(REG_STATUS, status);
    if (!(status & ST_MAP_BUSY) || (status & ST_MAP_REFUSED))
        report_error($sformatf("%s: map not running after its command, STATUS %08h", what, status));
    while (status & ST_MAP_BUSY) begin
        reg_read(REG_STATUS, status);
        if (host_ack_edge - start > longint'(pixels) * 2048 / lanes + 4000)
            abort_run($sformatf("%s: map still running", what));
    end
    check_flags(status, what);
endtask

// Polls STATUS in a map until the flag shows
task automatic wait_flag_in_map(input logic [31:0] flag, input string what, output logic [31:0] status);
    do
        reg_read(REG_STATUS, status);
    while (!(status & flag) && (status & ST_MAP_BUSY));
    if (!(status & ST_MAP_BUSY))
        abort_run($sformatf("%s: the map ended before the flag showed, STATUS %08h", what, status));
endtask

task automatic saturation_compare(input string what);
    logic [63:0] expected;
    int mismatches;

    readout(READY_ALWAYS);
    status_expect(ST_SATURATED | ST_UNUSED, expected_flags, {what, ", flags after a readout"});
    mismatches = 0;
    for (int i = 0; i < BEATS; i++) begin
        expected = '0;
        if (i % 256 < TRACKED_PIXELS / 2)
            expected = {32'(expected_half[i / 256][2 * (i % 256) + 1]), 32'(expected_half[i / 256][2 * (i % 256)])};
        if (beats[i] !== expected) begin
            mismatches = mismatches + 1;
            if (mismatches <= 4)
                note($sformatf("%s: beat %0d is %016h, expected %016h", what, i, beats[i], expected));
        end
    end
    if (mismatches != 0)
        report_error($sformatf("%s: %0d map words differ", what, mismatches));
endtask

// One band saturated at OUTPUT_SHIFT 0, first by the last pixel of a map
// alone, then by every pixel of a map in which a write of 1 clears the flag
task automatic band_alone(input int band);
    logic [31:0] flag;
    logic [31:0] status;
    bit cleared;

    flag = band_flag(band);
    saturating_burst(band);
    note($sformatf("band %0d alone: energies %0d %0d %0d", band, band_energy[0], band_energy[1], band_energy[2]));
    capture_burst(1'b0);
    saturation_setup(0, 3, 1'b1);
    saturation_clear();
    saturation_map(3, 2, flag, $sformatf("band %0d saturated in the last pixel", band));
    saturation_compare($sformatf("band %0d saturated in the last pixel", band));
    clear_flags(flag, "flag after its write of 1");

    // A pixel may set the flag again between the write and the read, so a
    // few writes are allowed
    saturation_setup(0, TRACKED_PIXELS, 1'b0);
    saturation_clear();
    expect_map(TRACKED_PIXELS, 0);
    reg_write(REG_COMMAND, CMD_MAP);
    wait_flag_in_map(flag, "flag in a map", status);
    check_flags(status, "first flag in a map");
    cleared = 1'b0;
    for (int i = 0; i < 4 && !cleared; i++) begin
        reg_write(REG_STATUS, flag);
        reg_read(REG_STATUS, status);
        cleared = (status & (ST_SATURATED | ST_MAP_BUSY)) == ST_MAP_BUSY;
    end
    if (!cleared)
        report_error($sformatf("band %0d: a write of 1 in mid-map left STATUS %08h", band, status));
    while (status & ST_MAP_BUSY)
        reg_read(REG_STATUS, status);
    check_flags(status, $sformatf("band %0d set again after a write of 1 in mid-map", band));
    saturation_compare($sformatf("band %0d in every pixel", band));
    clear_flags(flag, "flag after its write of 1");
endtask

// One band saturated only through three maps into the same half
task automatic band_accumulated(input int band);
    exact_burst(band, 64'h6000_0000, BOUNDARY_SHIFT);
    capture_burst(1'b0);
    saturation_setup(BOUNDARY_SHIFT, 1, 1'b0);
    saturation_clear();
    for (int k = 0; k < 3; k++) begin
        saturation_map(1, 0, k == 2 ? band_flag(band) : 32'h0, $sformatf("band %0d, map %0d of 3", band, k + 1));
        saturation_compare($sformatf("band %0d, map %0d of 3", band, k + 1));
    end
    clear_flags(band_flag(band), "flag after its write of 1");
endtask

// Sums and shifted energies just below and at 2^32, in pixel 1 of a map
// whose pixel 0 has no energy, so that the odd half is updated
task automatic band_limits(input int band);
    logic [31:0] flag;

    flag = band_flag(band);
    saturation_setup(BOUNDARY_SHIFT, 2, 1'b1);
    saturation_clear();
    exact_burst(band, 64'h8000_0000, BOUNDARY_SHIFT);
    capture_burst(1'b0);
    saturation_map(2, 1, 32'h0, $sformatf("band %0d, add of 2^31", band));
    exact_burst(band, 64'h7FFF_FFFF, BOUNDARY_SHIFT);
    capture_burst(1'b0);
    saturation_map(2, 1, 32'h0, $sformatf("band %0d, sum of 2^32 - 1", band));
    exact_burst(band, 0, BOUNDARY_SHIFT);
    capture_burst(1'b0);
    saturation_map(2, 1, 32'h0, $sformatf("band %0d, add of 0 to a full half", band));
    saturation_compare($sformatf("band %0d, full half", band));
    exact_burst(band, 1, BOUNDARY_SHIFT);
    capture_burst(1'b0);
    saturation_map(2, 1, flag, $sformatf("band %0d, sum of 2^32", band));
    saturation_compare($sformatf("band %0d, sum of 2^32", band));
    clear_flags(flag, "flag after its write of 1");

    saturation_clear();
    exact_burst(band, HALF_MAX, BOUNDARY_SHIFT);
    capture_burst(1'b0);
    saturation_map(2, 1, 32'h0, $sformatf("band %0d, shifted energy of 2^32 - 1", band));
    saturation_clear();
    exact_burst(band, 64'h1_0000_0000, BOUNDARY_SHIFT);
    capture_burst(1'b0);
    saturation_map(2, 1, flag, $sformatf("band %0d, shifted energy of 2^32", band));
    saturation_compare($sformatf("band %0d, shifted energy of 2^32", band));
    clear_flags(flag, "flag after its write of 1");
endtask

// One-pixel maps whose polls start at every reg_clk phase of a back-to-back
// STATUS read, so that in one of them the first read that shows map_busy
// low samples STATUS within a reg_clk period of the end of the map
task automatic flags_at_map_end();
    logic [31:0] status;
    int read_cycles;

    reg_read(REG_STATUS, status);
    read_cycles = int'(host_done_reg_cycle - host_req_reg_cycle) + 1;
    for (int delay = 0; delay <= read_cycles + 1; delay++) begin
        clear_flags(ST_SATURATED, "flags after a write of 1 to all three");
        expect_map(1, 0);
        reg_write(REG_COMMAND, CMD_MAP);
        repeat (delay) @(posedge reg_clk);
        do
            reg_read(REG_STATUS, status);
        while (status & ST_MAP_BUSY);
        check_flags(status, $sformatf("first read after the map, polls %0d reg_clk cycles late", delay));
    end
endtask

// An impulse of 50,000 gives 5 x 10^9 in every band. Only a write of 1 to a
// flag clears it, and clear, readout and map commands keep them.
task automatic sticky_flags();
    impulse_height = '{50000, 0, 0, 0};
    saturation_burst(0, 0);
    capture_burst(1'b0);
    saturation_setup(0, 1, 1'b0);
    saturation_clear();
    for (int band = 0; band < 3; band++) begin
        saturation_map(1, 0, ST_SATURATED, "every band");
        reg_write(REG_STATUS, 32'h0);
        status_expect(ST_SATURATED | ST_UNUSED, ST_SATURATED, "flags after a write of 0");
        clear_flags(~band_flag(band), $sformatf("flags after a write of 1 to every bit but %0d", 17 + band));
        clear_flags(band_flag(band), $sformatf("flags after a write of 1 to bit %0d", 17 + band));
    end
    flags_at_map_end();

    saturation_map(1, 0, ST_SATURATED, "every band");
    saturation_clear();
    saturation_compare("readout of cleared maps");
    saturation_setup(40, 1, 1'b0);
    saturation_map(1, 0, ST_SATURATED, "map that does not clip");
endtask

// reg_rst_n alone in a map keeps the flags and the map completes. rst_n
// alone clears them, and the map that it stops sets none after it.
task automatic resets_in_map();
    logic [31:0] status;

    clear_flags(ST_ULTRAHARMONIC_SATURATED | ST_BROADBAND_SATURATED, "harmonic flag alone");
    saturating_burst(2);
    capture_burst(1'b0);
    status_expect(ST_SATURATED | ST_UNUSED, expected_flags, "flags after an arm and a capture");
    saturation_setup(0, TRACKED_PIXELS, 1'b0);
    saturation_clear();

    expect_map(TRACKED_PIXELS, 0);
    reg_write(REG_COMMAND, CMD_MAP);
    wait_flag_in_map(ST_BROADBAND_SATURATED, "broadband flag before reg_rst_n", status);
    reg_reset();
    status_expect(ST_SATURATED | ST_UNUSED | ST_MAP_BUSY, ST_HARMONIC_SATURATED | ST_BROADBAND_SATURATED | ST_MAP_BUSY,
                  "flags after reg_rst_n in a map");
    while (status & ST_MAP_BUSY)
        reg_read(REG_STATUS, status);
    check_flags(status, "map with reg_rst_n in it");
    saturation_compare("map with reg_rst_n in it");

    clear_flags(ST_BROADBAND_SATURATED, "harmonic flag alone");
    saturation_clear();
    reg_write(REG_COMMAND, CMD_MAP);
    wait_flag_in_map(ST_BROADBAND_SATURATED, "broadband flag before rst_n", status);
    clocks(random_below(int'(pixel_period())));
    core_reset();
    expected_flags = '0;
    for (int i = 0; i < 8; i++) begin
        status_expect(32'hFFFF_FFFF, 32'h0, "STATUS after rst_n in a saturating map");
        clocks(int'(pixel_period()) / 2);
    end
endtask

// BIST keeps the flags and sets none
task automatic flags_through_bist();
    logic [31:0] status;

    saturation_setup(0, 1, 1'b0);
    saturation_clear();
    saturation_map(1, 0, ST_BROADBAND_SATURATED, "broadband from the RF banks kept through rst_n");
    reg_write(REG_COMMAND, CMD_BIST);
    status_wait(ST_BIST_BUSY, 32'h0, 40000, "BIST", status);
    check_flags(status, "flags after BIST");
    reg_expect(REG_BIST_RESULT, BIST_DONE_FLAG, "BIST_RESULT");
    clear_flags(ST_SATURATED, "flags at the end");
endtask

task automatic run_saturation();
    set_budget(150000 + 100 * pixel_period() * 2);
    for (int band = 0; band < 3; band++)
        band_alone(band);
    for (int band = 0; band < 3; band++)
        band_accumulated(band);
    for (int band = 0; band < 3; band++)
        band_limits(band);
    sticky_flags();
    resets_in_map();
    flags_through_bist();
endtask

// map_done: STATUS bit 15 of release 2.1

// A map command that must be taken. The first read after it shows the map
// running and map_done as it was before.
task automatic done_map_start(input logic [31:0] done_before, input string what, output longint unsigned start);
    logic [31:0] status;

    reg_write(REG_COMMAND, CMD_MAP);
    start = host_ack_edge;
    reg_read(REG_STATUS, status);
    if ((status & (ST_MAP_BUSY | ST_MAP_REFUSED | ST_MAP_DONE)) !== (ST_MAP_BUSY | done_before))
        report_error($sformatf("%s: STATUS %08h after the map command", what, status));
endtask

// STATUS read back to back until map_busy falls. Every read that shows the
// map running shows map_done as it was before, and the first read that
// shows it ended shows map_done set.
task automatic done_map_end(input int pixels, input longint unsigned start, input logic [31:0] done_before,
                            input string what);
    logic [31:0] status;
    bit reported;

    reported = 1'b0;
    do begin
        reg_read(REG_STATUS, status);
        if ((status & ST_MAP_BUSY) && (status & ST_MAP_DONE) !== done_before && !reported) begin
            report_error($sformatf("%s: STATUS %08h while the map runs", what, status));
            reported = 1'b1;
        end
        if (host_ack_edge - start > longint'(pixels) * 2048 / lanes + 4000)
            abort_run($sformatf("%s: map still running", what));
    end while (status & ST_MAP_BUSY);
    if (!(status & ST_MAP_DONE))
        report_error($sformatf("%s: STATUS %08h in the first read after the map", what, status));
endtask

task automatic done_map(input int pixels, input logic [31:0] done_before, input string what);
    longint unsigned start;
    done_map_start(done_before, what, start);
    done_map_end(pixels, start, done_before, what);
endtask

// Arm, clear, readout and BIST, and a map start refused by each of them,
// leave map_done as it is. BIST leaves zeros in the RF banks.
task automatic done_kept_by_commands(input logic [31:0] done, input string when);
    logic [31:0] status;
    longint unsigned start;

    reg_write(REG_COMMAND, CMD_ARM);
    status_wait(ST_CAPTURE_BUSY, ST_CAPTURE_BUSY, 2000, "arm", status);
    reg_write(REG_COMMAND, CMD_MAP);
    status_expect(ST_MAP_DONE | ST_MAP_BUSY | ST_MAP_REFUSED, done | ST_MAP_REFUSED,
                  {when, ", map start refused in a capture"});
    capture_burst(1'b0);
    status_expect(ST_MAP_DONE, done, {when, ", after an arm and a capture"});
    reg_write(REG_STATUS, ST_STICKY);

    reg_write(REG_COMMAND, CMD_CLEAR);
    reg_write(REG_COMMAND, CMD_MAP);
    status_expect(ST_MAP_DONE | ST_MAP_BUSY | ST_MAP_REFUSED, done | ST_MAP_REFUSED,
                  {when, ", map start refused in a clear"});
    status_wait(ST_CLEAR_BUSY, 32'h0, 2000, "clear", status);
    if ((status & ST_MAP_DONE) !== done)
        report_error($sformatf("%s, after a clear: STATUS %08h", when, status));
    reg_write(REG_STATUS, ST_STICKY);

    open_readout(READY_STALL);
    reg_write(REG_COMMAND, CMD_READOUT);
    start = cycle;
    while (!valid_seen) begin
        @(posedge clk);
        if (cycle - start > 2000)
            abort_run("no beat after the readout command");
    end
    reg_write(REG_COMMAND, CMD_MAP);
    status_expect(ST_MAP_DONE | ST_MAP_BUSY | ST_MAP_REFUSED | ST_READOUT_BUSY, done | ST_MAP_REFUSED | ST_READOUT_BUSY,
                  {when, ", map start refused in a stalled readout"});
    ready_mode = READY_RANDOM;
    wait_readout();
    status_expect(ST_MAP_DONE | ST_READOUT_BUSY, done, {when, ", after a readout"});
    compare_zero_maps({when, ", readout of cleared maps"});
    reg_write(REG_STATUS, ST_STICKY);

    reg_write(REG_COMMAND, CMD_BIST);
    reg_write(REG_COMMAND, CMD_MAP);
    status_expect(ST_MAP_DONE | ST_MAP_BUSY | ST_MAP_REFUSED | ST_BIST_BUSY, done | ST_MAP_REFUSED | ST_BIST_BUSY,
                  {when, ", map start refused in BIST"});
    status_wait(ST_BIST_BUSY, 32'h0, 40000, "BIST", status);
    if ((status & ST_MAP_DONE) !== done)
        report_error($sformatf("%s, after BIST: STATUS %08h", when, status));
    reg_expect(REG_BIST_RESULT, BIST_DONE_FLAG, {when, ", BIST_RESULT"});
    reg_write(REG_STATUS, ST_STICKY);
    status_expect(ST_MAP_DONE | ST_STICKY, done, {when, ", after a write of 1 to bits 8 to 14"});
endtask

// A write of 1 in mid-map clears map_done, a map start that the running map
// refuses sets nothing, and the end of the map sets it again
task automatic done_cleared_in_map(input int pixels);
    longint unsigned start;

    reg_write(REG_MAP_PIXELS, pixels);
    done_map_start(ST_MAP_DONE, "map with a write of 1 in it", start);
    clocks(random_below(pixels * int'(pixel_period()) / 2));
    reg_write(REG_STATUS, ST_MAP_DONE);
    status_expect(ST_MAP_DONE | ST_MAP_BUSY, ST_MAP_BUSY, "after a write of 1 in mid-map");
    reg_write(REG_COMMAND, CMD_MAP);
    status_expect(ST_MAP_DONE | ST_MAP_BUSY | ST_MAP_REFUSED, ST_MAP_BUSY | ST_MAP_REFUSED,
                  "map start refused by a running map");
    done_map_end(pixels, start, 32'h0, "map with a write of 1 in it");
    reg_write(REG_STATUS, ST_MAP_REFUSED);
endtask

// Maps of 1 to 6 pixels whose polls start at every reg_clk phase of a
// back-to-back STATUS read. A reg_clk period is about three clk periods and
// a pixel 1,024/LANES, which is not a multiple of three, so some read
// samples STATUS in the very cycle in which map_busy falls. Three pixel
// counts would do if the clocks kept their phase, but they drift against
// each other, so six are taken.
task automatic done_at_map_end();
    logic [31:0] status;
    longint unsigned start;
    int read_cycles;

    reg_read(REG_STATUS, status);
    read_cycles = int'(host_done_reg_cycle - host_req_reg_cycle) + 1;
    for (int pixels = 1; pixels <= 6; pixels++) begin
        reg_write(REG_MAP_PIXELS, pixels);
        for (int delay = 0; delay <= read_cycles + 1; delay++) begin
            reg_write(REG_STATUS, ST_MAP_DONE);
            reg_write(REG_COMMAND, CMD_MAP);
            start = host_ack_edge;
            repeat (delay) @(posedge reg_clk);
            done_map_end(pixels, start, 32'h0, $sformatf("%0d-pixel map, polls %0d reg_clk cycles late", pixels, delay));
        end
    end
endtask

// reg_rst_n alone keeps map_done, idle and in a map, and the map still sets
// it at its end. rst_n alone clears it, idle and in a map, and the map that
// it stops sets nothing after it.
task automatic done_through_resets(input int pixels);
    longint unsigned start;

    status_expect(ST_MAP_DONE, ST_MAP_DONE, "before reg_rst_n");
    reg_reset();
    status_expect(ST_MAP_DONE, ST_MAP_DONE, "after reg_rst_n");

    reg_write(REG_MAP_PIXELS, pixels);
    for (int k = 0; k < 2; k++) begin
        if (k == 1)
            reg_write(REG_STATUS, ST_MAP_DONE);
        done_map_start(k == 0 ? ST_MAP_DONE : 32'h0, "map with reg_rst_n in it", start);
        clocks(random_below(pixels * int'(pixel_period()) / 2));
        reg_reset();
        status_expect(ST_MAP_DONE | ST_MAP_BUSY, (k == 0 ? ST_MAP_DONE : 32'h0) | ST_MAP_BUSY,
                      "after reg_rst_n in a map");
        done_map_end(pixels, start, k == 0 ? ST_MAP_DONE : 32'h0, "map with reg_rst_n in it");
    end

    core_reset();
    reg_expect(REG_STATUS, 32'h0, "STATUS after rst_n");

    for (int k = 0; k < 2; k++) begin
        if (k == 0) begin
            reg_write(REG_MAP_PIXELS, 1);
            done_map(1, 32'h0, "one-pixel map after rst_n");
        end
        reg_write(REG_MAP_PIXELS, pixels);
        done_map_start(k == 0 ? ST_MAP_DONE : 32'h0, "map with rst_n in it", start);
        clocks(random_below(pixels * int'(pixel_period()) / 2));
        core_reset();
        for (int i = 0; i < pixels; i++) begin
            reg_expect(REG_STATUS, 32'h0, "STATUS after rst_n in a map");
            clocks(int'(pixel_period()));
        end
    end

    reg_write(REG_MAP_PIXELS, 1);
    done_map(1, 32'h0, "one-pixel map after rst_n in a map");
endtask

task automatic run_map_done();
    set_budget(100000 + 300 * pixel_period() * 2);
    reg_expect(REG_STATUS, 32'h0, "STATUS after the power-up reset");

    // The range case, compared with the model
    load_case("range");
    setup_case();
    status_expect(ST_MAP_DONE, 32'h0, "after a clear");
    capture(0, 1'b0);
    status_expect(ST_MAP_DONE, 32'h0, "after an arm and a capture");
    done_map(case_pixels, 32'h0, "map of the range case");
    readout(READY_RANDOM);
    compare_maps("range case");
    check_range_count();
    status_expect(ST_MAP_DONE, ST_MAP_DONE, "after a readout");

    // One-pixel maps. A second map leaves the bit set throughout.
    reg_write(REG_STATUS, ST_MAP_DONE);
    status_expect(ST_MAP_DONE, 32'h0, "after its write of 1");
    reg_write(REG_MAP_PIXELS, 32'd1);
    done_map(1, 32'h0, "one-pixel map");
    done_map(1, ST_MAP_DONE, "one-pixel map with map_done set");
    reg_write(REG_STATUS, 32'h0);
    status_expect(ST_MAP_DONE, ST_MAP_DONE, "after a write of 0");
    reg_write(REG_STATUS, ~ST_MAP_DONE);
    status_expect(ST_MAP_DONE, ST_MAP_DONE, "after a write of 1 to every other bit");

    // Other commands, with the bit clear and then set
    reg_write(REG_STATUS, ST_MAP_DONE);
    done_kept_by_commands(32'h0, "map_done clear");
    done_map(1, 32'h0, "one-pixel map after BIST");
    done_kept_by_commands(ST_MAP_DONE, "map_done set");

    done_cleared_in_map(case_pixels);
    done_at_map_end();
    done_through_resets(case_pixels);
endtask
