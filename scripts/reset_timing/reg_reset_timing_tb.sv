// Register port reset against an access in flight, on the routed block with its delays
`timescale 1ns / 1ps

module reg_reset_timing_tb;

    localparam real CLK_PERIOD_NS = 6.25;
    localparam real REG_CLK_PERIOD_NS = 20.0;
    localparam int RESET_CYCLES = 32;
    localparam int REG_RESET_CYCLES = 4;
    localparam int ACK_TIMEOUT_CYCLES = 100;
    localparam int CLEAR_TIMEOUT_READS = 20;

    // Every trial starts on this grid, where both clocks are in the same phase
    localparam real TRIAL_GRID_NS = 100.0;

    localparam [7:0] ADDR_COMMAND = 8'h01;
    localparam [7:0] ADDR_STATUS = 8'h02;
    localparam [7:0] ADDR_GRID_STEP = 8'h08;
    localparam [31:0] GRID_VALUE = 32'h0123_4567;
    localparam [31:0] COMMAND_CLEAR = 32'h0000_0004;
    localparam [31:0] STICKY_BITS = 32'h000F_FF00;
    localparam int CLEAR_BUSY = 3;
    localparam int CLEAR_REFUSED = 10;

    logic clk = 1'b0;
    logic reg_clk = 1'b0;
    logic rst_n = 1'b0;
    logic reg_rst_n = 1'b0;

    logic reg_req = 1'b0;
    logic reg_we = 1'b0;
    logic [7:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    wire reg_ack;
    wire [31:0] reg_rdata;

    always #(CLK_PERIOD_NS / 2) clk = !clk;
    always #(REG_CLK_PERIOD_NS / 2) reg_clk = !reg_clk;

    upam_top dut (
        .clk(clk),
        .reg_clk(reg_clk),
        .rst_n(rst_n),
        .reg_rst_n(reg_rst_n),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in('0),
        .scan_out(),
        .afe_data('0),
        .afe_valid('0),
        .afe_frame('0),
        .map_ready(1'b1),
        .map_data(),
        .map_valid(),
        .map_last(),
        .reg_req(reg_req),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata)
    );

    // Unknown port outputs, counted per trial once the first reset is over
    bit watching = 1'b0;
    int unknowns = 0;

    always @(reg_ack, reg_rdata) begin
        if (watching && $isunknown({reg_ack, reg_rdata})) begin
            unknowns++;
        end
    end

    // Host, four-phase as the interface gives it: fields one reg_clk edge
    // ahead of the request, held until the acknowledge, then the request
    // dropped and the acknowledge waited low
    bit stuck = 1'b0;

    task automatic wait_acknowledge(logic level);
        int cycles;

        cycles = 0;
        do begin
            @(posedge reg_clk);
            cycles++;
        end while (reg_ack !== level && cycles < ACK_TIMEOUT_CYCLES);
        stuck |= reg_ack !== level;
    endtask

    task automatic access(input bit write, input [7:0] addr, input [31:0] data, output logic [31:0] rdata);
        if (stuck) begin
            rdata = 'x;
            return;
        end
        @(posedge reg_clk);
        reg_we <= write;
        reg_addr <= addr;
        reg_wdata <= data;
        @(posedge reg_clk);
        reg_req <= 1'b1;
        wait_acknowledge(1'b1);
        rdata = reg_rdata;
        reg_req <= 1'b0;
        wait_acknowledge(1'b0);
    endtask

    task automatic write_register(input [7:0] addr, input [31:0] data);
        logic [31:0] ignored;
        access(1'b1, addr, data, ignored);
    endtask

    task automatic read_register(input [7:0] addr, output logic [31:0] data);
        access(1'b0, addr, '0, data);
    endtask

    // Waits to a little before the next grid point, so that the request
    // rises at the same phase of both clocks in every trial
    realtime trial_start;

    task automatic next_grid_point();
        realtime next;

        next = TRIAL_GRID_NS * $ceil(($realtime + 1.0) / TRIAL_GRID_NS);
        #(next - $realtime);
        trial_start = next;
        #(REG_CLK_PERIOD_NS / 4);
    endtask

    // reg_rst_n falls at its offset from the write edge and stays low for
    // its minimum length. It rises at the first point after that which lies
    // at least 3 ns after an edge of either clock at the port, which leaves
    // room for the clock trees, and 1.5 ns before the next, so that the
    // release is never near a synchronizer's edge.
    function automatic realtime release_time(realtime fall);
        realtime at;
        realtime clk_phase;
        realtime reg_phase;

        at = fall + REG_RESET_CYCLES * REG_CLK_PERIOD_NS;
        forever begin
            clk_phase = at - CLK_PERIOD_NS / 2 - CLK_PERIOD_NS * $floor((at - CLK_PERIOD_NS / 2) / CLK_PERIOD_NS);
            reg_phase = at - REG_CLK_PERIOD_NS / 2 - REG_CLK_PERIOD_NS * $floor((at - REG_CLK_PERIOD_NS / 2) / REG_CLK_PERIOD_NS);
            if (clk_phase >= 3.0 && clk_phase <= CLK_PERIOD_NS - 1.5 && reg_phase >= 3.0
                    && reg_phase <= REG_CLK_PERIOD_NS - 1.5) begin
                return at;
            end
            at += 0.125;
        end
    endfunction

    realtime write_edge_phase;
    realtime reset_fall;
    realtime reset_rise;

    task automatic pulse_reset(realtime fall);
        reset_fall = fall;
        reset_rise = release_time(fall);
        #(fall - $realtime);
        reg_rst_n = 1'b0;
        #(reset_rise - fall);
        reg_rst_n = 1'b1;
    endtask

    // One write with reg_rst_n falling at the offset from the clk edge that
    // performs it; the host holds the request until it sees the acknowledge
    task automatic write_with_reset(input [7:0] addr, input [31:0] data, input int offset_ps);
        next_grid_point();
        fork
            write_register(addr, data);
            pulse_reset(trial_start + write_edge_phase + offset_ps / 1000.0);
        join
    endtask

    int failures = 0;
    int trials = 0;
    realtime trial_begin;
    logic [31:0] grid_now = '0;

    task automatic report(string kind, int offset_ps, int trial_unknowns, string message);
        if (message != "" || trial_unknowns > 0 || stuck) begin
            if (trial_unknowns > 0) begin
                message = $sformatf("%s %0d unknown values on reg_ack or reg_rdata", message, trial_unknowns);
            end
            if (stuck) begin
                message = {message, " acknowledge not seen"};
            end
            $display("reg reset timing: FAIL %s offset %0d ps:%s", kind, offset_ps, message);
            failures++;
        end
        $display("trial %s offset %0d ps from %.3f to %.3f ns, reg_rst_n low from %.3f to %.3f ns",
            kind, offset_ps, trial_begin, $realtime, reset_fall, reset_rise);
        trials++;
        if (stuck) begin
            recover();
        end
    endtask

    // Both resets from the start, at their minimum length
    task automatic reset_both();
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        fork
            begin
                repeat (RESET_CYCLES) @(posedge clk);
                #1 rst_n = 1'b1;
            end
            begin
                repeat (REG_RESET_CYCLES) @(posedge reg_clk);
                #1 reg_rst_n = 1'b1;
            end
        join
        repeat (16) @(posedge clk);
    endtask

    // A port that stopped answering is reset as a whole, so that the sweep
    // goes on; the request is dropped first, which clears the acknowledge
    task automatic recover();
        reg_req <= 1'b0;
        repeat (ACK_TIMEOUT_CYCLES) @(posedge reg_clk);
        reset_both();
        grid_now = '0;
        stuck = 1'b0;
    endtask

    // GRID_STEP, written to the other value each trial and read back
    task automatic grid_trial(int offset_ps);
        logic [31:0] expected;
        logic [31:0] value;
        int unknowns_at_start;
        string message;

        unknowns_at_start = unknowns;
        trial_begin = $realtime;
        expected = grid_now ^ GRID_VALUE;
        write_with_reset(ADDR_GRID_STEP, expected, offset_ps);
        next_grid_point();
        read_register(ADDR_GRID_STEP, value);
        message = "";
        if (value !== expected) begin
            message = $sformatf(" GRID_STEP reads %h after writing %h over %h", value, expected, grid_now);
            write_register(ADDR_GRID_STEP, expected);
        end
        grid_now = expected;
        report("grid", offset_ps, unknowns - unknowns_at_start, message);
    endtask

    // COMMAND clear: it must start exactly once, neither dropped after its
    // acknowledge nor taken again and refused
    task automatic clear_trial(int offset_ps);
        logic [31:0] status;
        int reads;
        int unknowns_at_start;
        string message;

        unknowns_at_start = unknowns;
        trial_begin = $realtime;
        next_grid_point();
        write_register(ADDR_STATUS, STICKY_BITS);
        write_with_reset(ADDR_COMMAND, COMMAND_CLEAR, offset_ps);
        next_grid_point();
        read_register(ADDR_STATUS, status);
        message = "";
        if (status[CLEAR_BUSY] !== 1'b1) begin
            message = $sformatf(" clear not running after its acknowledge (STATUS %h)", status);
        end
        if (status[CLEAR_REFUSED] !== 1'b0) begin
            message = $sformatf("%s clear_refused set (STATUS %h)", message, status);
        end

        reads = 0;
        while (status[CLEAR_BUSY] !== 1'b0 && reads < CLEAR_TIMEOUT_READS && !stuck) begin
            read_register(ADDR_STATUS, status);
            reads++;
        end
        if (status[CLEAR_BUSY] !== 1'b0) begin
            message = $sformatf("%s clear did not end (STATUS %h)", message, status);
        end else if (status[CLEAR_REFUSED] !== 1'b0) begin
            message = $sformatf("%s clear_refused set after the clear (STATUS %h)", message, status);
        end
        report("clear", offset_ps, unknowns - unknowns_at_start, message);
    endtask

    // The clk edge at the end of the cycle in which the core performs the
    // write, from the trial's start. The request rises at a fixed phase of
    // both clocks, so this is the same edge in every trial; a write without
    // reset finds it from the pending access, which is high for exactly that
    // cycle.
    task automatic find_write_edge();
        realtime rise;
        realtime fall;
        realtime start;

        next_grid_point();
        start = trial_start;
        fork
            write_register(ADDR_GRID_STEP, GRID_VALUE);
            begin
                @(posedge dut.\u_reg_port.pending );
                rise = $realtime;
                @(negedge dut.\u_reg_port.pending );
                fall = $realtime;
            end
        join
        grid_now = GRID_VALUE;
        write_edge_phase = CLK_PERIOD_NS / 2 + CLK_PERIOD_NS * $floor((fall - start - CLK_PERIOD_NS / 2) / CLK_PERIOD_NS);
        $display("write edge: pending from %.3f to %.3f ns, write edge %.3f ns after the trial start",
            rise - start, fall - start, write_edge_phase);
        if (fall - rise < CLK_PERIOD_NS / 2 || fall - rise > CLK_PERIOD_NS * 1.5) begin
            $display("reg reset timing: FAIL pending high for %.3f ns, not one clk cycle", fall - rise);
            failures++;
        end
    endtask

    // Offsets in ps from the write edge: first, step and count from the
    // plusargs, so that a sweep can be split over several runs
    int first_ps = -12500;
    int step_ps = 250;
    int count = 76;
    string kinds = "grid,clear";

    initial begin
        void'($value$plusargs("first_ps=%d", first_ps));
        void'($value$plusargs("step_ps=%d", step_ps));
        void'($value$plusargs("count=%d", count));
        void'($value$plusargs("kinds=%s", kinds));

        reset_both();
        watching = 1'b1;
        $display("sweep from %.3f ns", $realtime);

        find_write_edge();

        for (int index = 0; index < count; index++) begin
            int offset_ps;

            offset_ps = first_ps + index * step_ps;
            if (kinds == "grid" || kinds == "grid,clear") begin
                grid_trial(offset_ps);
            end
            if (kinds == "clear" || kinds == "grid,clear") begin
                clear_trial(offset_ps);
            end
        end
        $display("bench: %0d trials, %0d failures", trials, failures);
        $finish;
    end

endmodule
