// Shifts a random pattern through every scan chain of the layout netlist.
module scan_shift_tb;

    localparam int CHAINS = 17;
    localparam int RING_CHAIN = 16;
    localparam int EXTRA = 64;

    logic clk_core = 1'b0;
    logic clk_ring = 1'b0;
    logic scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    jarnsaxa_dma dut (
        .clk_core (clk_core),
        .clk_ring (clk_ring),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // Both clocks at the 100 MHz shift rate, out of phase
    always #5000 clk_core = ~clk_core;
    initial begin
        #3000;
        forever #5000 clk_ring = ~clk_ring;
    end

    // CHAIN LENGTHS
    int length [CHAINS];
    int longest;

    initial begin
        string file_name;
        int file;
        int chain;
        int count;
        if (!$value$plusargs("lengths=%s", file_name)) begin
            $fatal(1, "no +lengths file");
        end
        file = $fopen(file_name, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", file_name);
        end
        for (int i = 0; i < CHAINS; i++) begin
            length[i] = 0;
        end
        while ($fscanf(file, "%d %d", chain, count) == 2) begin
            length[chain] = count;
        end
        $fclose(file);
        longest = 0;
        for (int i = 0; i < CHAINS; i++) begin
            if (length[i] == 0) begin
                $fatal(1, "chain %0d has no length", i);
            end
            if (length[i] > longest) begin
                longest = length[i];
            end
        end
    end

    // STIMULUS AND COMPARISON
    // The bit driven in cycle c enters at the next rising edge. Each scan
    // flop inverts, so it reaches scan_out in cycle c + length, inverted
    // when the length is odd.
    bit sent [CHAINS][int];
    int cycle [CHAINS];
    int errors [CHAINS];
    int compared [CHAINS];

    task automatic step(input int chain);
        bit expected;
        if (sent[chain].exists(cycle[chain] - length[chain])) begin
            expected = sent[chain][cycle[chain] - length[chain]] ^ length[chain][0];
            compared[chain]++;
            if (scan_out[chain] !== expected) begin
                if (errors[chain] < 4) begin
                    $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle[chain],
                             scan_out[chain], expected);
                end
                errors[chain]++;
            end
        end
        scan_in[chain] = $urandom_range(1);
        sent[chain][cycle[chain]] = scan_in[chain];
    endtask

    always @(negedge clk_core) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (chain != RING_CHAIN) begin
                step(chain);
            end
        end
    end

    always @(negedge clk_ring) begin
        step(RING_CHAIN);
    end

    always @(posedge clk_core) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (chain != RING_CHAIN) begin
                cycle[chain]++;
            end
        end
    end

    always @(posedge clk_ring) begin
        cycle[RING_CHAIN]++;
    end

    // VERDICT
    initial begin
        int passed;
        int failed;
        #1;
        wait (cycle[0] > longest + EXTRA && cycle[RING_CHAIN] > longest + EXTRA);
        passed = 0;
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (errors[chain] == 0 && compared[chain] >= EXTRA) begin
                passed++;
            end else begin
                failed++;
                $error("chain %0d: %0d of %0d bits wrong", chain, errors[chain], compared[chain]);
            end
            $display("chain %2d  %5d flops  %4d bits compared  %0d wrong", chain, length[chain],
                     compared[chain], errors[chain]);
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
