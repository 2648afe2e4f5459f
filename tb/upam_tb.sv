`timescale 1ns/1ps

// Self-checking top-level testbench of upam_top
module upam_tb;

    // Register addresses
    localparam logic [7:0] REG_ID               = 8'h00;
    localparam logic [7:0] REG_COMMAND          = 8'h01;
    localparam logic [7:0] REG_STATUS           = 8'h02;
    localparam logic [7:0] REG_COMB_PERIOD      = 8'h04;
    localparam logic [7:0] REG_OUTPUT_SHIFT     = 8'h05;
    localparam logic [7:0] REG_REFERENCE_OFFSET = 8'h06;
    localparam logic [7:0] REG_GRID_ORIGIN      = 8'h07;
    localparam logic [7:0] REG_GRID_STEP        = 8'h08;
    localparam logic [7:0] REG_GRID_COLUMNS     = 8'h09;
    localparam logic [7:0] REG_MAP_PIXELS       = 8'h0A;
    localparam logic [7:0] REG_RANGE_COUNT      = 8'h0B;
    localparam logic [7:0] REG_BIST_RESULT      = 8'h0C;
    localparam logic [7:0] REG_BIST_INJECT      = 8'h0D;
    localparam logic [7:0] REG_PROBE_SELECT     = 8'h0E;
    localparam logic [7:0] REG_PROBE_DATA       = 8'h0F;
    localparam logic [7:0] REG_ELEMENT_POSITION = 8'h20;
    localparam logic [7:0] REG_APODIZATION      = 8'h40;

    // COMMAND bits
    localparam logic [31:0] CMD_ARM     = 32'h01;
    localparam logic [31:0] CMD_MAP     = 32'h02;
    localparam logic [31:0] CMD_CLEAR   = 32'h04;
    localparam logic [31:0] CMD_READOUT = 32'h08;
    localparam logic [31:0] CMD_BIST    = 32'h10;

    // STATUS bits
    localparam logic [31:0] ST_CAPTURE_BUSY    = 32'h0001;
    localparam logic [31:0] ST_CAPTURE_DONE    = 32'h0002;
    localparam logic [31:0] ST_MAP_BUSY        = 32'h0004;
    localparam logic [31:0] ST_CLEAR_BUSY      = 32'h0008;
    localparam logic [31:0] ST_READOUT_BUSY    = 32'h0010;
    localparam logic [31:0] ST_BIST_BUSY       = 32'h0020;
    localparam logic [31:0] ST_BIST_DONE       = 32'h0040;
    localparam logic [31:0] ST_ARM_REFUSED     = 32'h0100;
    localparam logic [31:0] ST_MAP_REFUSED     = 32'h0200;
    localparam logic [31:0] ST_CLEAR_REFUSED   = 32'h0400;
    localparam logic [31:0] ST_READOUT_REFUSED = 32'h0800;
    localparam logic [31:0] ST_BIST_REFUSED    = 32'h1000;
    localparam logic [31:0] ST_VALUE_REFUSED   = 32'h2000;
    localparam logic [31:0] ST_CONFIG_REFUSED  = 32'h4000;
    localparam logic [31:0] ST_STICKY          = 32'h7F00;
    localparam logic [31:0] ST_MAP_DONE        = 32'h8000;
    localparam logic [31:0] ST_BUSY            = 32'h003D;
    localparam logic [31:0] ST_RANGE_CLEAR     = 32'h1_0000;
    localparam logic [31:0] ST_HARMONIC_SATURATED      = 32'h2_0000;
    localparam logic [31:0] ST_ULTRAHARMONIC_SATURATED = 32'h4_0000;
    localparam logic [31:0] ST_BROADBAND_SATURATED     = 32'h8_0000;
    localparam logic [31:0] ST_SATURATED               = 32'hE_0000;
    localparam logic [31:0] ST_UNUSED                  = 32'hFFF0_0000;

    localparam logic [27:0] ID_PREFIX = 28'h5041_4D0;
    localparam logic [31:0] BIST_DONE_FLAG = 32'h8000_0000;

    // Port timing
    localparam real AFE_DELAY_NS   = 3.0;
    localparam real READY_DELAY_NS = 2.7;
    localparam real REG_DELAY_NS   = 9.0;
    localparam real REG_SAMPLE_NS  = 8.0;
    localparam real REG_PERIOD_NS  = 20.0;

    // Reset lengths and limits
    localparam int CORE_RESET_CYCLES = 32;
    localparam int REG_RESET_CYCLES  = 4;
    localparam int REG_TIMEOUT       = 400;
    localparam int ERROR_LIMIT       = 20;
    localparam int BEATS             = 768;

    // Readout receiver modes
    localparam int READY_ALWAYS = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_STALL  = 2;

    // Design ports
    logic         clk       = 1'b0;
    logic         rst_n     = 1'b0;
    logic         reg_clk   = 1'b0;
    logic         reg_rst_n = 1'b0;
    logic [447:0] afe_data  = '0;
    logic [3:0]   afe_valid = '0;
    logic [3:0]   afe_frame = '0;
    wire  [63:0]  map_data;
    wire          map_valid;
    wire          map_last;
    logic         map_ready = 1'b0;
    logic         reg_req   = 1'b0;
    logic         reg_we    = 1'b0;
    logic [7:0]   reg_addr  = '0;
    logic [31:0]  reg_wdata = '0;
    wire          reg_ack;
    wire  [31:0]  reg_rdata;
    logic         test_mode = 1'b0;
    logic         scan_en   = 1'b0;
    logic [23:0]  scan_in   = '0;
    wire  [23:0]  scan_out;

    upam_top dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .reg_clk   (reg_clk),
        .reg_rst_n (reg_rst_n),
        .afe_data  (afe_data),
        .afe_valid (afe_valid),
        .afe_frame (afe_frame),
        .map_data  (map_data),
        .map_valid (map_valid),
        .map_last  (map_last),
        .map_ready (map_ready),
        .reg_req   (reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Run settings
    string       test_name = "";
    int unsigned seed = 1;
    real         period_ns = 6.666;
    real         reg_phase_ns = 1.0;
    int          lanes = 4;
    real         watchdog_ns = 100000.0;

    // Clock edge counters, advanced with the rising edge itself
    longint unsigned cycle = 0;
    longint unsigned reg_cycle = 0;

    // Error count
    int error_count = 0;

    // Random numbers of the bench's own, repeatable from +seed alone
    int unsigned random_state = 32'h2545_F491;

    function automatic int unsigned random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_below(input int limit);
        return int'(random_word() % limit);
    endfunction

    // Messages. They are kept short because every call is expanded in place.
    bit stop_requested = 1'b0;

    function automatic void note(input string message);
        $display("%9.3f us  %s", $realtime / 1000.0, message);
    endfunction

    function automatic void report_error(input string message);
        error_count = error_count + 1;
        $display("%9.3f us  ERROR  %s", $realtime / 1000.0, message);
    endfunction

    // Ends the run at the next wait of the caller
    function automatic void abort_run(input string message);
        report_error(message);
        stop_requested = 1'b1;
    endfunction

    task automatic finish_run();
        $display("%9.3f us  %0d errors", $realtime / 1000.0, error_count);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("testbench: %0d errors", error_count);
        end
        $finish;
    endtask

    initial begin : stopper
        wait (stop_requested || error_count >= ERROR_LIMIT);
        finish_run();
    end

    task automatic clocks(input int count);
        repeat (count) @(posedge clk);
    endtask

    `include "tb/upam_tb_agents.svh"
    `include "tb/upam_tb_cases.svh"
    `include "tb/upam_tb_runs.svh"

    // Clocks
    task automatic start_clocks();
        fork
            forever begin
                #(period_ns / 2.0);
                clk = 1'b1;
                cycle = cycle + 1;
                #(period_ns / 2.0);
                clk = 1'b0;
            end
            begin
                #(reg_phase_ns);
                forever begin
                    reg_clk = 1'b1;
                    reg_cycle = reg_cycle + 1;
                    #(REG_PERIOD_NS / 2.0);
                    reg_clk = 1'b0;
                    #(REG_PERIOD_NS / 2.0);
                end
            end
        join_none
    endtask

    // Watchdog
    initial begin : watchdog
        forever begin
            #1000.0;
            if ($realtime > watchdog_ns)
                abort_run($sformatf("watchdog: run %s still going after %0.1f us", test_name, watchdog_ns / 1000.0));
        end
    end

    // Each run is a process of its own, which keeps the simulator's code for
    // each one small
    int run_selected = 0;
    bit run_done = 1'b0;

    initial begin : workload
        wait (run_selected == 1);
        run_workload();
        run_done = 1'b1;
    end

    initial begin : virus
        wait (run_selected == 2);
        run_virus();
        run_done = 1'b1;
    end

    initial begin : bist
        wait (run_selected == 3);
        run_bist();
        run_done = 1'b1;
    end

    initial begin : reset_core
        wait (run_selected == 4);
        run_reset_core();
        run_done = 1'b1;
    end

    initial begin : reset_reg
        wait (run_selected == 5);
        run_reset_reg();
        run_done = 1'b1;
    end

    initial begin : reset_both
        wait (run_selected == 6);
        run_reset_both();
        run_done = 1'b1;
    end

    initial begin : collisions
        wait (run_selected == 7);
        run_collisions();
        run_done = 1'b1;
    end

    initial begin : align
        wait (run_selected == 8);
        run_align();
        run_done = 1'b1;
    end

    initial begin : range
        wait (run_selected == 9);
        run_range();
        run_done = 1'b1;
    end

    initial begin : accumulate
        wait (run_selected == 10);
        run_accumulate();
        run_done = 1'b1;
    end

    initial begin : saturation
        wait (run_selected == 11);
        run_saturation();
        run_done = 1'b1;
    end

    initial begin : map_done
        wait (run_selected == 12);
        run_map_done();
        run_done = 1'b1;
    end

    // Run selection
    initial begin : main
        logic [31:0] id;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 6.666;

        random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
        if (random_state == 0)
            random_state = 32'h2545_F491;

        // reg_clk starts at a seed-dependent, non-integer fraction of clk
        reg_phase_ns = 0.5 + real'((seed * 7919) % 15000) / 1000.0 + 0.0371;
        note($sformatf("run %s, seed %0d, clk %0.3f ns, reg_clk %0.1f ns from %0.4f ns",
                       test_name, seed, period_ns, REG_PERIOD_NS, reg_phase_ns));

        start_clocks();
        power_up_reset();

        reg_read(REG_ID, id);
        if (id[31:4] !== ID_PREFIX || (id[3:0] !== 4'd2 && id[3:0] !== 4'd4))
            abort_run($sformatf("ID reads %0h", id));
        lanes = id[3:0];
        id_value = id;
        note($sformatf("ID %h, %0d lanes", id, lanes));

        case (test_name)
            "workload":   run_selected = 1;
            "virus":      run_selected = 2;
            "bist":       run_selected = 3;
            "reset_core": run_selected = 4;
            "reset_reg":  run_selected = 5;
            "reset_both": run_selected = 6;
            "collisions": run_selected = 7;
            "align":      run_selected = 8;
            "range":      run_selected = 9;
            "accumulate": run_selected = 10;
            "saturation": run_selected = 11;
            "map_done":   run_selected = 12;
            default:      abort_run($sformatf("unknown run %s", test_name));
        endcase
        wait (run_done);
        finish_run();
    end

endmodule
