`timescale 1ns/1ps

module adonara_sc_x_tb;

    localparam real VIDEO_PERIOD = 37.037;
    localparam real RESET_NS = 400.0;
    localparam real RUN_NS = 5000.0;
    localparam integer REPORT_LIMIT = 20;
    localparam [31:0] ID_VALUE = 32'h41534301;

    // registers
    localparam [11:0] CTRL = 12'h004;
    localparam [11:0] COMMIT = 12'h008;
    localparam [11:0] STATUS = 12'h00c;
    localparam [11:0] IRQ_STATUS = 12'h010;
    localparam [11:0] IRQ_ENABLE = 12'h014;
    localparam [11:0] COEF_STAGE = 12'h040;
    localparam [11:0] COEF_COMMIT = 12'h060;
    localparam [11:0] CHANNEL0 = 12'h100;
    localparam [11:0] FIELD_STATUS = 12'h028;
    localparam [11:0] PHASE_STATUS = 12'h02c;
    localparam [11:0] ADVANCE_COUNT = 12'h030;

    // short raster of channel 0, 625 to 525 step
    localparam integer LINE_PIXELS = 48;
    localparam integer IN_LINES = 6;
    localparam integer OUT_LINES = 5;
    localparam [12:0] VSTEP = 13'h1301;
    localparam [31:0] MO_BASE = 32'h01000000;
    localparam integer OUT_HBLANK = 12;
    localparam integer OUT_VBLANK = 2;
    localparam integer IN_HBLANK = 16;
    localparam integer IN_VBLANK = 1;

    // every read beat carries six copies of one pair, which unity taps pass to the output unchanged
    localparam [9:0] READ_LUMA = 10'h1e0;
    localparam [9:0] READ_CHROMA = 10'h150;
    localparam integer SHOWN_FIELDS = 2;
    localparam real CHANNEL_NS = 400000.0;

    reg          core_clk = 1'b0;
    reg          cfg_clk = 1'b0;
    reg          vin0_clk = 1'b0;
    reg          vin1_clk = 1'b0;
    reg          vout_clk = 1'b0;
    reg          core_rst_n = 1'b1;
    reg          cfg_rst_n = 1'b1;
    reg          vin0_rst_n = 1'b1;
    reg          vin1_rst_n = 1'b1;
    reg          vout_rst_n = 1'b1;

    wire [31:0]  fs_awaddr;
    wire [7:0]   fs_awlen;
    wire [2:0]   fs_awsize;
    wire [1:0]   fs_awburst;
    wire         fs_awvalid;
    reg          fs_awready = 1'b1;
    wire [127:0] fs_wdata;
    wire [15:0]  fs_wstrb;
    wire         fs_wlast;
    wire         fs_wvalid;
    reg          fs_wready = 1'b1;
    reg  [1:0]   fs_bresp = 2'b00;
    reg          fs_bvalid = 1'b0;
    wire         fs_bready;
    wire [31:0]  fs_araddr;
    wire [7:0]   fs_arlen;
    wire [2:0]   fs_arsize;
    wire [1:0]   fs_arburst;
    wire         fs_arvalid;
    reg          fs_arready = 1'b1;
    reg  [127:0] fs_rdata = 128'd0;
    reg  [1:0]   fs_rresp = 2'b00;
    reg          fs_rlast = 1'b0;
    reg          fs_rvalid = 1'b0;
    wire         fs_rready;

    reg  [11:0]  csr_awaddr = 12'd0;
    reg          csr_awvalid = 1'b0;
    wire         csr_awready;
    reg  [31:0]  csr_wdata = 32'd0;
    reg  [3:0]   csr_wstrb = 4'hf;
    reg          csr_wvalid = 1'b0;
    wire         csr_wready;
    wire [1:0]   csr_bresp;
    wire         csr_bvalid;
    reg          csr_bready = 1'b1;
    reg  [11:0]  csr_araddr = 12'd0;
    reg          csr_arvalid = 1'b0;
    wire         csr_arready;
    wire [31:0]  csr_rdata;
    wire [1:0]   csr_rresp;
    wire         csr_rvalid;
    reg          csr_rready = 1'b1;
    wire         csr_irq;

    reg  [9:0]   vin0_data = 10'h040;
    reg  [9:0]   vin1_data = 10'h040;
    wire [9:0]   vout0_data;
    wire [9:0]   vout1_data;

    reg          test_mode = 1'b0;
    reg          scan_en = 1'b0;
    reg  [11:0]  scan_in = 12'd0;
    wire [11:0]  scan_out;

    adonara_sc dut (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .fs_awaddr   (fs_awaddr),
        .fs_awlen    (fs_awlen),
        .fs_awsize   (fs_awsize),
        .fs_awburst  (fs_awburst),
        .fs_awvalid  (fs_awvalid),
        .fs_awready  (fs_awready),
        .fs_wdata    (fs_wdata),
        .fs_wstrb    (fs_wstrb),
        .fs_wlast    (fs_wlast),
        .fs_wvalid   (fs_wvalid),
        .fs_wready   (fs_wready),
        .fs_bresp    (fs_bresp),
        .fs_bvalid   (fs_bvalid),
        .fs_bready   (fs_bready),
        .fs_araddr   (fs_araddr),
        .fs_arlen    (fs_arlen),
        .fs_arsize   (fs_arsize),
        .fs_arburst  (fs_arburst),
        .fs_arvalid  (fs_arvalid),
        .fs_arready  (fs_arready),
        .fs_rdata    (fs_rdata),
        .fs_rresp    (fs_rresp),
        .fs_rlast    (fs_rlast),
        .fs_rvalid   (fs_rvalid),
        .fs_rready   (fs_rready),
        .cfg_clk     (cfg_clk),
        .cfg_rst_n   (cfg_rst_n),
        .csr_awaddr  (csr_awaddr),
        .csr_awvalid (csr_awvalid),
        .csr_awready (csr_awready),
        .csr_wdata   (csr_wdata),
        .csr_wstrb   (csr_wstrb),
        .csr_wvalid  (csr_wvalid),
        .csr_wready  (csr_wready),
        .csr_bresp   (csr_bresp),
        .csr_bvalid  (csr_bvalid),
        .csr_bready  (csr_bready),
        .csr_araddr  (csr_araddr),
        .csr_arvalid (csr_arvalid),
        .csr_arready (csr_arready),
        .csr_rdata   (csr_rdata),
        .csr_rresp   (csr_rresp),
        .csr_rvalid  (csr_rvalid),
        .csr_rready  (csr_rready),
        .csr_irq     (csr_irq),
        .vin0_clk    (vin0_clk),
        .vin0_rst_n  (vin0_rst_n),
        .vin0_data   (vin0_data),
        .vin1_clk    (vin1_clk),
        .vin1_rst_n  (vin1_rst_n),
        .vin1_data   (vin1_data),
        .vout_clk    (vout_clk),
        .vout_rst_n  (vout_rst_n),
        .vout0_data  (vout0_data),
        .vout1_data  (vout1_data),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // clocks
    always begin
        #5.0 core_clk = 1'b1;
        cfg_clk = !cfg_clk;
        #5.0 core_clk = 1'b0;
    end

    initial begin
        #3.1;
        forever #(VIDEO_PERIOD / 2.0) vin0_clk = !vin0_clk;
    end

    initial begin
        #11.7;
        forever #(VIDEO_PERIOD / 2.0) vin1_clk = !vin1_clk;
    end

    initial begin
        #7.3;
        forever #(VIDEO_PERIOD / 2.0) vout_clk = !vout_clk;
    end

    // unknown outputs
    reg          checking = 1'b0;
    integer      errors = 0;
    integer      edges = 0;

    task expect_known(input [8*16-1:0] name, input value);
        begin
            if (value === 1'bx) begin
                errors = errors + 1;
                if (errors <= REPORT_LIMIT)
                    $display("FAIL %0s unknown at %0.3f ns", name, $realtime);
            end
        end
    endtask

    task check_outputs;
        begin
            edges = edges + 1;

            expect_known("fs_awvalid", ^fs_awvalid);
            expect_known("fs_awsize", ^fs_awsize);
            expect_known("fs_awburst", ^fs_awburst);
            expect_known("fs_wvalid", ^fs_wvalid);
            expect_known("fs_wlast", ^fs_wlast);
            expect_known("fs_wstrb", ^fs_wstrb);
            expect_known("fs_bready", ^fs_bready);
            expect_known("fs_arvalid", ^fs_arvalid);
            expect_known("fs_arsize", ^fs_arsize);
            expect_known("fs_arburst", ^fs_arburst);
            expect_known("fs_rready", ^fs_rready);
            if (fs_awvalid === 1'b1) begin
                expect_known("fs_awaddr", ^fs_awaddr);
                expect_known("fs_awlen", ^fs_awlen);
            end
            if (fs_wvalid === 1'b1)
                expect_known("fs_wdata", ^fs_wdata);
            if (fs_arvalid === 1'b1) begin
                expect_known("fs_araddr", ^fs_araddr);
                expect_known("fs_arlen", ^fs_arlen);
            end

            expect_known("csr_awready", ^csr_awready);
            expect_known("csr_wready", ^csr_wready);
            expect_known("csr_bvalid", ^csr_bvalid);
            expect_known("csr_bresp", ^csr_bresp);
            expect_known("csr_arready", ^csr_arready);
            expect_known("csr_rvalid", ^csr_rvalid);
            expect_known("csr_rresp", ^csr_rresp);
            expect_known("csr_irq", ^csr_irq);
            if (csr_rvalid === 1'b1)
                expect_known("csr_rdata", ^csr_rdata);

            expect_known("vout0_data", ^vout0_data);
            expect_known("vout1_data", ^vout1_data);
            expect_known("scan_out", ^scan_out);
        end
    endtask

    // outputs are flops, so a value sampled as a clock changes is the one held since the previous edge
    always @(core_clk or cfg_clk or vin0_clk or vin1_clk or vout_clk) begin
        if (checking)
            check_outputs;
    end

    // registers after reset
    // Icarus takes an unknown condition as false, so a register that feeds only conditions never shows at an
    // output. Every register is therefore checked by name, from a list that tests/four_state_registers.py writes
    // from the RTL.
    localparam real REGISTER_NS = 500.0;

    integer      register_errors = 0;

    task check_register(input [8*128-1:0] name, input value, input has_reset);
        begin
            if (value === 1'bx) begin
                errors = errors + 1;
                register_errors = register_errors + 1;
                if (register_errors <= REPORT_LIMIT)
                    $display("FAIL register %0s unknown at %0.3f ns%0s", name, $realtime,
                             has_reset ? "" : ", it has no reset");
            end
        end
    endtask

    `include "four_state_registers.vh"

    // idle outputs: EAV preamble and blanking
    reg  [2:0]   vout0_codes = 3'b000;
    reg  [2:0]   vout1_codes = 3'b000;

    always @(posedge vout_clk) begin
        if (checking) begin
            vout0_codes = vout0_codes | {vout0_data === 10'h3ff, vout0_data === 10'h200, vout0_data === 10'h040};
            vout1_codes = vout1_codes | {vout1_data === 10'h3ff, vout1_data === 10'h200, vout1_data === 10'h040};
        end
    end

    // field-store responses
    // writes are answered OKAY after their last beat and reads in order, every beat the same pair
    localparam integer READ_QUEUE = 256;

    reg  [7:0]   read_length [0:READ_QUEUE-1];
    integer      read_head = 0;
    integer      read_tail = 0;
    integer      read_beat = 0;
    integer      write_bursts = 0;
    integer      write_responses = 0;
    integer      read_bursts = 0;

    always @(posedge core_clk) begin
        if (fs_awvalid === 1'b1 && fs_awready)
            write_bursts = write_bursts + 1;
        if (fs_bvalid && fs_bready === 1'b1)
            write_responses = write_responses + 1;
        fs_bvalid <= (write_bursts != write_responses);
    end

    always @(posedge core_clk) begin
        if (fs_arvalid === 1'b1 && fs_arready) begin
            if (read_tail - read_head >= READ_QUEUE) begin
                errors = errors + 1;
                $display("FAIL more than %0d reads outstanding at %0.3f ns", READ_QUEUE, $realtime);
            end
            read_length[read_tail % READ_QUEUE] = fs_arlen;
            read_tail = read_tail + 1;
            read_bursts = read_bursts + 1;
        end
        if (fs_rvalid && fs_rready === 1'b1) begin
            if (fs_rlast) begin
                read_head = read_head + 1;
                read_beat = 0;
            end else begin
                read_beat = read_beat + 1;
            end
        end
        fs_rvalid <= (read_head != read_tail);
        fs_rlast <= (read_head != read_tail) && (read_beat == read_length[read_head % READ_QUEUE]);
        fs_rdata <= {8'd0, {6{READ_LUMA, READ_CHROMA}}};
    end

    // BT.656 source on vin0
    reg          video_on = 1'b0;
    integer      video_fields = 0;
    integer      video_line;

    task put_sample(input [9:0] value);
        begin
            @(negedge vin0_clk);
            vin0_data = value;
        end
    endtask

    task put_code(input f, input v, input h);
        begin
            put_sample(10'h3ff);
            put_sample(10'h000);
            put_sample(10'h000);
            put_sample({1'b1, f, v, h, v ^ h, f ^ h, f ^ v, f ^ v ^ h, 2'b00});
        end
    endtask

    task put_line(input f, input v, input integer line);
        integer i;
        begin
            put_code(f, v, 1'b1);
            for (i = 0; i < IN_HBLANK; i = i + 1)
                put_sample(i[0] ? 10'h040 : 10'h200);
            put_code(f, v, 1'b0);
            for (i = 0; i < 2 * LINE_PIXELS; i = i + 1) begin
                if (v)
                    put_sample(i[0] ? 10'h040 : 10'h200);
                else if (i[0])
                    put_sample(10'h100 + 10'd8 * (i / 2) + line);
                else
                    put_sample(i[1] ? 10'h2c0 : 10'h140);
            end
        end
    endtask

    initial begin
        wait (video_on);
        forever begin
            for (video_line = 0; video_line < IN_VBLANK; video_line = video_line + 1)
                put_line(video_fields[0], 1'b1, video_line);
            for (video_line = 0; video_line < IN_LINES; video_line = video_line + 1)
                put_line(video_fields[0], 1'b0, video_line);
            video_fields = video_fields + 1;
        end
    end

    // shown samples of channel 0
    integer      shown_luma = 0;

    always @(posedge vout_clk) begin
        if (checking && vout0_data === READ_LUMA)
            shown_luma = shown_luma + 1;
    end

    // register access
    integer      timeouts = 0;
    reg          quiet = 1'b0;
    reg  [1:0]   response;
    reg  [31:0]  read_data;
    integer      wait_cycles;

    task csr_write(input [11:0] address, input [31:0] data);
        begin
            @(posedge cfg_clk);
            #1;
            csr_awaddr = address;
            csr_wdata = data;
            csr_awvalid = 1'b1;
            csr_wvalid = 1'b1;
            wait_cycles = 0;
            @(posedge cfg_clk);
            while (!(csr_awready === 1'b1 && csr_wready === 1'b1) && wait_cycles < 100) begin
                wait_cycles = wait_cycles + 1;
                @(posedge cfg_clk);
            end
            #1;
            csr_awvalid = 1'b0;
            csr_wvalid = 1'b0;
            @(posedge cfg_clk);
            while (csr_bvalid !== 1'b1 && wait_cycles < 100) begin
                wait_cycles = wait_cycles + 1;
                @(posedge cfg_clk);
            end
            response = csr_bresp;
            if (wait_cycles >= 100) begin
                timeouts = timeouts + 1;
                $display("FAIL write of 0x%03h not answered", address);
            end else if (response !== 2'b00) begin
                errors = errors + 1;
                $display("FAIL write of 0x%03h answered with BRESP %b", address, response);
            end else if (!quiet) begin
                $display("write 0x%03h = 0x%08h, BRESP %b", address, data, response);
            end
        end
    endtask

    task csr_read(input [11:0] address, input [31:0] mask, input [31:0] expected);
        begin
            @(posedge cfg_clk);
            #1;
            csr_araddr = address;
            csr_arvalid = 1'b1;
            wait_cycles = 0;
            @(posedge cfg_clk);
            while (csr_arready !== 1'b1 && wait_cycles < 100) begin
                wait_cycles = wait_cycles + 1;
                @(posedge cfg_clk);
            end
            #1;
            csr_arvalid = 1'b0;
            @(posedge cfg_clk);
            while (csr_rvalid !== 1'b1 && wait_cycles < 100) begin
                wait_cycles = wait_cycles + 1;
                @(posedge cfg_clk);
            end
            response = csr_rresp;
            read_data = csr_rdata;
            if (wait_cycles >= 100) begin
                timeouts = timeouts + 1;
                $display("FAIL read of 0x%03h not answered", address);
            end else if (response !== 2'b00 || (read_data & mask) !== expected) begin
                errors = errors + 1;
                $display("FAIL read of 0x%03h gave 0x%08h with RRESP %b, expected 0x%08h with OKAY",
                         address, read_data, response, expected);
            end else begin
                $display("read 0x%03h = 0x%08h, RRESP %b", address, read_data, response);
            end
        end
    endtask

    // one channel running
    reg  [255:0] taps;
    integer      set;
    integer      word;
    realtime     deadline;

    task run_channel;
        begin
            csr_write(CHANNEL0 + 12'h00, LINE_PIXELS);
            csr_write(CHANNEL0 + 12'h04, IN_LINES);
            csr_write(CHANNEL0 + 12'h08, OUT_LINES);
            csr_write(CHANNEL0 + 12'h0c, VSTEP);
            csr_write(CHANNEL0 + 12'h10, 32'd0);
            csr_write(CHANNEL0 + 12'h14, 32'd0);
            csr_write(CHANNEL0 + 12'h18, MO_BASE);
            csr_write(CHANNEL0 + 12'h1c, OUT_HBLANK);
            csr_write(CHANNEL0 + 12'h20, OUT_VBLANK);
            csr_write(CHANNEL0 + 12'h24, OUT_VBLANK);
            csr_write(COMMIT, 32'h1);
            csr_write(IRQ_ENABLE, 32'hfff);
            csr_write(CTRL, 32'h1);
            video_on = 1'b1;
            $display("channel 0 enabled at %0.3f ns", $realtime);

            // the sets load while the channel sends black for its first fields
            taps = 256'd0;
            taps[12 * 1 +: 12] = 12'd512;
            taps[12 * 2 +: 12] = 12'd512;
            taps[12 * 12 +: 12] = 12'd256;
            taps[12 * 13 +: 12] = 12'd512;
            taps[12 * 14 +: 12] = 12'd256;
            quiet = 1'b1;
            for (word = 0; word < 8; word = word + 1)
                csr_write(COEF_STAGE + 4 * word, taps[32 * word +: 32]);
            for (set = 0; set < 128; set = set + 1) begin
                csr_write(COEF_COMMIT, set);
                csr_write(COEF_COMMIT, 32'h100 + set);
            end
            quiet = 1'b0;
            csr_read(CHANNEL0 + PHASE_STATUS, 32'h0, 32'd0);
            $display("coefficient sets loaded at %0.3f ns", $realtime);
            if (read_data[4] !== 1'b0) begin
                errors = errors + 1;
                $display("FAIL channel 0 had a valid field set before the coefficient sets were loaded");
            end

            deadline = $realtime + CHANNEL_NS;
            while (shown_luma < SHOWN_FIELDS * OUT_LINES * LINE_PIXELS && $realtime < deadline)
                #1000.0;

            // status of a running channel
            csr_read(STATUS, 32'hffffffff, 32'd0);
            csr_read(CTRL, 32'hffffffff, 32'h1);
            csr_read(IRQ_STATUS, 32'h0, 32'd0);
            csr_read(CHANNEL0 + FIELD_STATUS, 32'h0, 32'd0);
            csr_read(CHANNEL0 + PHASE_STATUS, 32'h10, 32'h10);
            csr_read(CHANNEL0 + ADVANCE_COUNT, 32'h0, 32'd0);
            $display("channel 0: %0d input fields, %0d write bursts, %0d read bursts, %0d luma samples shown by %0.3f ns",
                     video_fields, write_bursts, read_bursts, shown_luma, $realtime);
            if (shown_luma < SHOWN_FIELDS * OUT_LINES * LINE_PIXELS) begin
                errors = errors + 1;
                $display("FAIL vout0_data showed %0d of %0d interpolated luma samples", shown_luma,
                         SHOWN_FIELDS * OUT_LINES * LINE_PIXELS);
            end
        end
    endtask

    // sequence
    // resets fall after time 0, so that every asynchronous reset sees a falling edge before the first clock
    initial begin
        #1.0;
        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        vin0_rst_n = 1'b0;
        vin1_rst_n = 1'b0;
        vout_rst_n = 1'b0;

        #(RESET_NS - 2.0);
        check_registers_in_reset;

        #1.0;
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        vin0_rst_n = 1'b1;
        vin1_rst_n = 1'b1;
        vout_rst_n = 1'b1;
        checking = 1'b1;
        $display("resets released at %0.3f ns", $realtime);

        // the first CTRL write sets ctrl_written, so the registers are sampled again before it
        #(REGISTER_NS);
        check_registers_released;
        if (register_errors > REPORT_LIMIT)
            $display("%0d further unknown registers not listed", register_errors - REPORT_LIMIT);
        $display("registers: %0d, %0d checked 1 ns before the release, %0d %0.0f ns after it, %0d datapath, %0d unknown",
                 REGISTERS, REGISTERS_IN_RESET, REGISTERS_RELEASED, REGISTER_NS, REGISTERS_LISTED, register_errors);

        #(1000.0 - REGISTER_NS);
        csr_write(12'h004, 32'd0);
        csr_read(12'h000, 32'hffffffff, ID_VALUE);
        csr_read(12'h00c, 32'hffffffff, 32'd0);

        #(RESET_NS + RUN_NS - $realtime);
        check_outputs;
        if (vout0_codes !== 3'b111 || vout1_codes !== 3'b111) begin
            errors = errors + 1;
            $display("FAIL vout0_data and vout1_data did not both show 0x3ff, 0x200 and 0x040 (seen %b, %b)",
                     vout0_codes, vout1_codes);
        end

        // +channel runs channel 0 after the reset check
        if (errors == 0 && timeouts == 0 && $test$plusargs("channel"))
            run_channel;

        if (errors == 0 && timeouts == 0 && edges > 1000) begin
            $display("four-state: PASS, %0d clock edges checked up to %0.3f ns, no unknown output", edges,
                     $realtime);
            $finish;
        end
        if (errors > REPORT_LIMIT)
            $display("%0d further unknowns not listed", errors - REPORT_LIMIT);
        $display("four-state: FAIL, %0d errors, %0d timeouts, %0d clock edges checked",
                 errors, timeouts, edges);
        $fatal(1);
    end

endmodule
