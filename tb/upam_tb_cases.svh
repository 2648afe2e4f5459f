// Case files from tests/cases and the steps of a case

string       case_name = "";
logic [39:0] case_writes [0:255];
int          case_write_count = 0;
logic [31:0] case_burst_count [0:0];
int          burst_count = 0;
logic [63:0] case_maps [0:BEATS-1];
logic [15:0] case_range [0:0];
logic [55:0] case_probes [0:255];
int          probe_count = 0;

// Grid of the case, for single-pixel maps at a probed pixel
int          case_pixels = 512;
int          case_columns = 32;
logic [15:0] case_x0 = '0;
logic [15:0] case_z0 = '0;
logic [15:0] case_dx = '0;
logic [15:0] case_dz = '0;

task automatic load_case(input string name);
    string directory;
    logic [7:0]  address;
    logic [31:0] data;

    case_name = name;
    directory = {"tests/cases/", name, "/"};
    for (int i = 0; i < 256; i++) begin
        case_writes[i] = '1;
        case_probes[i] = '1;
    end
    for (int i = 0; i < BEATS; i++)
        case_maps[i] = 64'hDEAD_DEAD_DEAD_DEAD;
    case_burst_count[0] = '0;
    case_range[0] = '1;

    $readmemh({directory, "registers.hex"}, case_writes);
    $readmemh({directory, "bursts.hex"}, case_burst_count);
    $readmemh({directory, "maps.hex"}, case_maps);
    $readmemh({directory, "range.hex"}, case_range);
    $readmemh({directory, "probe.hex"}, case_probes);

    case_write_count = 0;
    while (case_write_count < 256 && case_writes[case_write_count] !== 40'hFF_FFFF_FFFF)
        case_write_count = case_write_count + 1;
    if (case_write_count == 0 || case_write_count == 256)
        abort_run($sformatf("case %s: registers.hex is missing or has no end line", name));
    burst_count = case_burst_count[0];
    if (burst_count < 1 || burst_count > 8)
        abort_run($sformatf("case %s: bursts.hex gives %0d bursts", name, burst_count));
    probe_count = 0;
    while (probe_count < 256 && case_probes[probe_count] !== 56'hFF_FFFF_FFFF_FFFF)
        probe_count = probe_count + 1;

    case_pixels = 512;
    case_columns = 32;
    case_x0 = '0;
    case_z0 = '0;
    case_dx = '0;
    case_dz = '0;
    for (int i = 0; i < case_write_count; i++) begin
        {address, data} = case_writes[i];
        if (address == REG_GRID_ORIGIN) begin
            case_x0 = data[15:0];
            case_z0 = data[31:16];
        end else if (address == REG_GRID_STEP) begin
            case_dx = data[15:0];
            case_dz = data[31:16];
        end else if (address == REG_GRID_COLUMNS && data[9:0] >= 1 && data[9:0] <= 512) begin
            case_columns = data[9:0];
        end else if (address == REG_MAP_PIXELS && data[9:0] >= 1 && data[9:0] <= 512) begin
            case_pixels = data[9:0];
        end
    end
    note($sformatf("case %s: %0d writes, %0d bursts, %0d pixels, %0d probes",
                   name, case_write_count, burst_count, case_pixels, probe_count));
endtask

task automatic load_burst(input int index);
    for (int j = 0; j < 512; j++)
        burst[j] = 'x;
    $readmemh($sformatf("tests/cases/%s/burst%0d.hex", case_name, index), burst);
    for (int j = 0; j < 512; j++)
        if ($isunknown(burst[j]))
            abort_run($sformatf("case %s: burst%0d.hex ends at line %0d", case_name, index, j));
endtask

task automatic write_case_registers();
    for (int i = 0; i < case_write_count; i++)
        reg_write(case_writes[i][39:32], case_writes[i][31:0]);
endtask

task automatic clear_maps();
    logic [31:0] status;
    reg_write(REG_COMMAND, CMD_CLEAR);
    status_wait(ST_CLEAR_BUSY, 32'h0, 2000, "clear", status);
    if (status & ST_CLEAR_REFUSED)
        report_error("clear refused");
endtask

// Registers, cleared maps and RANGE_COUNT
task automatic setup_case();
    write_case_registers();
    clear_maps();
    reg_write(REG_STATUS, ST_RANGE_CLEAR);
    reg_expect(REG_RANGE_COUNT, 32'h0, "RANGE_COUNT after its clear");
endtask

// Arm, then one burst with every slice's frame a few cycles apart
task automatic capture(input int index, input bit gaps);
    load_burst(index);
    capture_burst(gaps);
endtask

task automatic capture_burst(input bit gaps);
    logic [31:0] status;
    reg_write(REG_COMMAND, CMD_ARM);
    status_wait(ST_CAPTURE_BUSY, ST_CAPTURE_BUSY, 2000, "arm", status);
    for (int s = 0; s < 4; s++)
        slice_start[s] = cycle + 3 + (gaps ? random_below(6) : 0);
    valid_gaps = gaps;
    extra_frame_sample = -1;
    early_frame_edge = 0;
    drive_burst();
    wait_capture_done();
endtask

task automatic wait_capture_done();
    logic [31:0] status;
    status_wait(ST_CAPTURE_BUSY | ST_CAPTURE_DONE, ST_CAPTURE_DONE, 4000, "capture", status);
endtask

// Map of the given pixel count; elapsed counts core cycles from the edge at
// which the command's acknowledge is seen to the one at which a STATUS read
// that shows map_busy low is acknowledged
task automatic map_run(input int pixels, output longint unsigned elapsed);
    logic [31:0] status;
    longint unsigned start;
    longint unsigned limit;

    limit = longint'(pixels) * 2048 / lanes + 4000;
    reg_write(REG_COMMAND, CMD_MAP);
    start = host_ack_edge;
    reg_read(REG_STATUS, status);
    if (status & ST_MAP_REFUSED)
        report_error($sformatf("map refused, STATUS %08h", status));
    if (!(status & ST_MAP_BUSY))
        report_error($sformatf("map not running after its command, STATUS %08h", status));
    while (status & ST_MAP_BUSY) begin
        reg_read(REG_STATUS, status);
        if (host_ack_edge - start > limit)
            abort_run($sformatf("map of %0d pixels still running after %0d cycles", pixels, limit));
    end
    elapsed = host_ack_edge - start;
endtask

task automatic open_readout(input int mode);
    beat_count = 0;
    valid_seen = 1'b0;
    ready_mode = mode;
    readout_open = 1'b1;
endtask

task automatic wait_readout();
    longint unsigned start;
    start = cycle;
    while (readout_open) begin
        @(posedge clk);
        if (cycle - start > 20000)
            abort_run($sformatf("readout stopped after %0d beats", beat_count));
    end
endtask

task automatic readout(input int mode);
    open_readout(mode);
    reg_write(REG_COMMAND, CMD_READOUT);
    wait_readout();
    status_expect(ST_READOUT_BUSY | ST_READOUT_REFUSED, 32'h0, "readout finished");
endtask

task automatic compare_maps(input string what);
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < BEATS; i++) begin
        if (beats[i] !== case_maps[i]) begin
            mismatches = mismatches + 1;
            if (mismatches <= 8)
                note($sformatf("%s: beat %0d (band %0d, word %0d) is %016h, expected %016h",
                               what, i, i / 256, i % 256, beats[i], case_maps[i]));
        end
    end
    if (mismatches != 0)
        report_error($sformatf("%s: %0d of %0d map words differ", what, mismatches, BEATS));
    else
        note($sformatf("%s: %0d map words match", what, BEATS));
endtask

task automatic compare_zero_maps(input string what);
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < BEATS; i++)
        if (beats[i] !== 64'h0)
            mismatches = mismatches + 1;
    if (mismatches != 0)
        report_error($sformatf("%s: %0d map words are not 0", what, mismatches));
endtask

task automatic check_range_count();
    reg_expect(REG_RANGE_COUNT, {16'h0, case_range[0]}, $sformatf("%s RANGE_COUNT", case_name));
endtask

// Probes
function automatic logic [31:0] probe_select_value(input int pixel, input int sample);
    return {7'h0, 9'(pixel), 7'h0, 9'(sample)};
endfunction

task automatic select_probe(input int index);
    reg_write(REG_PROBE_SELECT, probe_select_value(case_probes[index][55:44], case_probes[index][43:32]));
endtask

task automatic check_probe(input int index, input string how);
    logic [31:0] data;
    reg_read(REG_PROBE_DATA, data);
    if (data !== case_probes[index][31:0])
        report_error($sformatf("%s PROBE_DATA of pixel %0d sample %0d (%s) is %08h, expected %08h",
                               case_name, case_probes[index][55:44], case_probes[index][43:32], how,
                               data, case_probes[index][31:0]));
endtask

// Probes from the first index on, each by a one-pixel map whose grid origin
// is moved to the probed pixel. The pixel's coordinates, and so its beam
// series, are the same as in the full map.
task automatic check_probes_by_pixel(input int first);
    int pixel;
    int last_pixel;
    longint unsigned elapsed;
    logic [15:0] x;
    logic [15:0] z;

    if (first >= probe_count)
        return;
    last_pixel = -1;
    reg_write(REG_MAP_PIXELS, 32'd1);
    for (int i = first; i < probe_count; i++) begin
        pixel = case_probes[i][55:44];
        if (pixel != last_pixel) begin
            x = case_x0 + 16'(pixel % case_columns) * case_dx;
            z = case_z0 + 16'(pixel / case_columns) * case_dz;
            reg_write(REG_GRID_ORIGIN, {z, x});
            last_pixel = pixel;
        end
        reg_write(REG_PROBE_SELECT, probe_select_value(0, case_probes[i][43:32]));
        map_run(1, elapsed);
        check_probe(i, "one-pixel map");
    end
    reg_write(REG_GRID_ORIGIN, {case_z0, case_x0});
    reg_write(REG_MAP_PIXELS, case_pixels);
    note($sformatf("%s: %0d probes checked", case_name, probe_count));
endtask

// Every burst, maps, RANGE_COUNT and probes of a case
task automatic run_case(input string name, input bit gaps, input int mode, input bit all_probes,
                        output longint unsigned elapsed);
    load_case(name);
    setup_case();
    for (int k = 0; k < burst_count; k++) begin
        capture(k, gaps);
        if (k == burst_count - 1 && probe_count > 0)
            select_probe(0);
        map_run(case_pixels, elapsed);
    end
    if (probe_count > 0)
        check_probe(0, "full map");
    readout(mode);
    compare_maps(name);
    check_range_count();
    if (all_probes)
        check_probes_by_pixel(1);
endtask

// Maps after a first map and a second one cut by a reset. Every half holds
// the first map's value or, for the pixels done before the reset, its sum
// with the same add, saturated. Those pixels come first, and only the pixel
// in flight may mix the two.
task automatic compare_cut_map(input string what);
    int   doubled_pixels;
    bit   boundary_seen;
    bit   all_single;
    bit   all_doubled;
    int   bad;
    logic [31:0] single;
    logic [32:0] sum;
    logic [31:0] doubled;
    logic [31:0] got;

    doubled_pixels = 0;
    boundary_seen = 1'b0;
    bad = 0;
    for (int p = 0; p < case_pixels; p++) begin
        all_single = 1'b1;
        all_doubled = 1'b1;
        for (int band = 0; band < 3; band++) begin
            single = case_maps[256 * band + p / 2][32 * (p % 2) +: 32];
            got = beats[256 * band + p / 2][32 * (p % 2) +: 32];
            sum = {1'b0, single} + {1'b0, single};
            doubled = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
            if (got !== single && got !== doubled) begin
                bad = bad + 1;
                if (bad <= 8)
                    note($sformatf("%s: pixel %0d band %0d is %08h, expected %08h or %08h",
                                   what, p, band, got, single, doubled));
            end
            if (got !== single)
                all_single = 1'b0;
            if (got !== doubled)
                all_doubled = 1'b0;
        end
        if (!boundary_seen && all_doubled) begin
            doubled_pixels = p + 1;
        end else if (!boundary_seen) begin
            boundary_seen = 1'b1;
        end else if (!all_single) begin
            bad = bad + 1;
            note($sformatf("%s: pixel %0d holds the second map after pixel %0d did not", what, p, doubled_pixels));
        end
    end
    for (int i = 0; i < BEATS; i++)
        if (i % 256 >= (case_pixels + 1) / 2 && beats[i] !== case_maps[i])
            bad = bad + 1;
    if (bad != 0)
        report_error($sformatf("%s: %0d map halves are neither the first map nor its double", what, bad));
    else
        note($sformatf("%s: %0d of %0d pixels doubled before the reset, no other change", what,
                       doubled_pixels, case_pixels));
endtask
