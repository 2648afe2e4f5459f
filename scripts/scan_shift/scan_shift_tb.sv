// Scan shift through every chain of one level's netlist
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = `SCAN_CHAINS;
    localparam int MAX_CYCLES = 16384;
    localparam real PERIOD_NS = 40.0;

    logic clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    int length [CHAINS];
    bit inverted [CHAINS];
    bit pattern [CHAINS][MAX_CYCLES];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];

    // Both clocks shift at the same period in test mode, resets inactive
`ifdef LEVEL_TOP
    upam_top dut (
        .clk(clk),
        .reg_clk(clk),
        .rst_n(1'b1),
        .reg_rst_n(1'b1),
        .test_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .afe_data('0),
        .afe_valid('0),
        .afe_frame('0),
        .map_ready(1'b0),
        .map_data(),
        .map_valid(),
        .map_last(),
        .reg_req(1'b0),
        .reg_we(1'b0),
        .reg_addr('0),
        .reg_wdata('0),
        .reg_ack(),
        .reg_rdata()
    );
`else
    upam_part dut (
        .clk(clk),
        .rst_n(1'b1),
        .part_id(2'd0),
        .test_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .afe_data('0),
        .afe_valid(1'b0),
        .afe_frame(1'b0),
        .cmd_in_valid(1'b0),
        .cmd_in_op('0),
        .cmd_in_part('0),
        .cmd_in_chan('0),
        .cmd_in_data('0),
        .cmd_out_valid(),
        .cmd_out_op(),
        .cmd_out_part(),
        .cmd_out_chan(),
        .cmd_out_data(),
        .sum_out_valid(),
        .sum_out_first(),
        .sum_out_data(),
        .relay_in_valid(1'b0),
        .relay_in_first(1'b0),
        .relay_in_data('0),
        .relay_out_valid(),
        .relay_out_first(),
        .relay_out_data(),
        .status_in('0),
        .status_out(),
        .relay_out_status()
    );
`endif

    // Chain table from the trace: chain, flops, inverted
    task automatic read_chains(output bit complete);
        string path;
        int file;
        int chain;
        int flops;
        int invert;
        bit seen [CHAINS];

        complete = 1'b1;
        if (!$value$plusargs("chains=%s", path)) begin
            $display("scan shift: no +chains=FILE");
            complete = 1'b0;
            return;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("scan shift: cannot read %s", path);
            complete = 1'b0;
            return;
        end
        while ($fscanf(file, "%d %d %d", chain, flops, invert) == 3) begin
            if (chain >= 0 && chain < CHAINS && flops > 0) begin
                length[chain] = flops;
                inverted[chain] = invert != 0;
                seen[chain] = 1'b1;
            end
        end
        $fclose(file);
        for (int k = 0; k < CHAINS; k++) begin
            if (!seen[k]) begin
                $display("scan shift: chain %0d: FAIL, not traced", k);
                complete = 1'b0;
            end
        end
    endtask

    // Flush zeros, a walking one, zeros again, then a pseudo-random tail
    task automatic make_pattern(int chain, int cycles);
        bit [30:0] lfsr;

        lfsr = 31'h1 + 31'(chain) * 31'd7919;
        for (int n = 0; n < cycles; n++) begin
            if (n <= 2 * length[chain]) begin
                pattern[chain][n] = n == length[chain];
            end else begin
                pattern[chain][n] = lfsr[30];
                lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
            end
        end
    endtask

    initial begin
        bit complete;
        string polarity;
        int longest;
        int cycles;
        int failed;

        read_chains(complete);
        if ($bits(dut.scan_in) != CHAINS) begin
            $display("scan shift: the netlist has %0d chains, the harness %0d", $bits(dut.scan_in), CHAINS);
            complete = 1'b0;
        end
        longest = 0;
        for (int k = 0; k < CHAINS; k++) begin
            if (length[k] > longest) begin
                longest = length[k];
            end
        end
        cycles = 4 * longest + 64;
        if (cycles > MAX_CYCLES) begin
            $display("scan shift: a chain of %0d flops is over the harness's %0d cycles", longest, MAX_CYCLES);
            complete = 1'b0;
            cycles = MAX_CYCLES;
        end
        for (int k = 0; k < CHAINS; k++) begin
            make_pattern(k, cycles);
            first_mismatch[k] = -1;
        end

        // Shift: drive while the clock is low, compare just before its rise
        for (int n = 0; n < cycles; n++) begin
            for (int k = 0; k < CHAINS; k++) begin
                scan_in[k] = pattern[k][n];
            end
            #(PERIOD_NS / 2);
            for (int k = 0; k < CHAINS; k++) begin
                if (length[k] > 0 && n >= length[k]) begin
                    if (scan_out[k] !== (pattern[k][n - length[k]] ^ inverted[k])) begin
                        if (mismatches[k] == 0) begin
                            first_mismatch[k] = n;
                        end
                        mismatches[k]++;
                    end
                end
            end
            clk = 1'b1;
            #(PERIOD_NS / 2);
            clk = 1'b0;
        end

        failed = 0;
        for (int k = 0; k < CHAINS; k++) begin
            if (length[k] == 0) begin
                failed++;
            end else if (mismatches[k] == 0) begin
                polarity = inverted[k] ? ", inverted" : "";
                $display("scan shift: chain %0d: %0d flops%s, pass", k, length[k], polarity);
            end else begin
                $display("scan shift: chain %0d: %0d flops, FAIL, %0d of %0d bits wrong, first at cycle %0d",
                         k, length[k], mismatches[k], cycles - length[k], first_mismatch[k]);
                failed++;
            end
        end
        if (failed > 0 || !complete) begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
            $fatal(1, "scan shift failed");
        end
        $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
        $finish;
    end

endmodule
