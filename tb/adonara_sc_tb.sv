module adonara_sc_tb;

  import asc_tb_pkg::*;

  // global registers
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] COMMIT = 12'h008;
  localparam logic [11:0] STATUS = 12'h00c;
  localparam logic [11:0] IRQ_STATUS = 12'h010;
  localparam logic [11:0] IRQ_ENABLE = 12'h014;
  localparam logic [11:0] FS_ERR_ADDR = 12'h018;
  localparam logic [11:0] UNDERFLOW_COUNT = 12'h020;
  localparam logic [11:0] PROT_COUNT = 12'h028;
  localparam logic [11:0] COEF_STAGE = 12'h040;
  localparam logic [11:0] COEF_COMMIT = 12'h060;

  // channel registers
  localparam logic [11:0] LINE_PIXELS = 12'h00;
  localparam logic [11:0] OUT_LINES = 12'h08;
  localparam logic [11:0] VSTEP = 12'h0c;
  localparam logic [11:0] FS_BASE = 12'h14;
  localparam logic [11:0] FIELD_STATUS = 12'h28;
  localparam logic [11:0] PHASE_STATUS = 12'h2c;
  localparam logic [11:0] ADVANCE_COUNT = 12'h30;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // global case words
  localparam int P_FORMAT = 0;
  localparam int P_CTRL = 1;
  localparam int P_CORE_PERIOD_PS = 2;
  localparam int P_VIN_PERIOD_PS = 4;
  localparam int P_VOUT_PERIOD_PS = 5;
  localparam int P_VOUT_RELEASE_NS = 6;
  localparam int P_STATUS_READ_NS = 10;
  localparam int P_COEF_REWRITE_NS = 11;
  localparam int P_COEF_REWRITE = 12;
  localparam int P_COEF_SETTLE_NS = 13;
  localparam int P_IRQ_STATUS = 14;
  localparam int P_RUN_END_NS = 15;

  // channel case words
  localparam int C_LINE_PIXELS = 0;
  localparam int C_IN_LINES = 1;
  localparam int C_OUT_LINES = 2;
  localparam int C_VSTEP = 3;
  localparam int C_FIELD_ORDER = 4;
  localparam int C_FS_BASE = 5;
  localparam int C_MO_BASE = 6;
  localparam int C_OUT_HBLANK = 7;
  localparam int C_OUT_VBLANK0 = 8;
  localparam int C_OUT_VBLANK1 = 9;
  localparam int C_IN_HBLANK = 10;
  localparam int C_IN_VBLANK0 = 11;
  localparam int C_IN_VBLANK1 = 12;
  localparam int C_IN_FIRST_F = 13;
  localparam int C_IN_FIELDS = 14;
  localparam int C_VIN_START_NS = 15;
  localparam int C_ERROR_FIELD = 16;
  localparam int C_ERROR_LINE = 17;
  localparam int C_OUT_FIELDS = 18;
  localparam int C_FIRST_VALID = 19;
  localparam int C_TWO_LINE_PASSES = 20;
  localparam int C_PRIMING_PASSES = 21;
  localparam int C_PROT_COUNT = 22;
  localparam int C_UNDERFLOW_COUNT = 23;

  // clocks and resets
  logic          core_clk = 0;
  logic          cfg_clk = 0;
  logic          vin0_clk = 0;
  logic          vin1_clk = 0;
  logic          vout_clk = 0;
  logic          core_rst_n = 0;
  logic          cfg_rst_n = 0;
  logic          vin0_rst_n = 0;
  logic          vin1_rst_n = 0;
  logic          vout_rst_n = 0;
  real           core_period = 10.0;
  real           vin_period = 37.037;
  real           vout_period = 37.037;
  bit            vout_clock_held;
  longint        core_cycles;

  // field-store port
  logic [31:0]   fs_awaddr;
  logic [7:0]    fs_awlen;
  logic [2:0]    fs_awsize;
  logic [1:0]    fs_awburst;
  logic          fs_awvalid;
  logic          fs_awready;
  logic [127:0]  fs_wdata;
  logic [15:0]   fs_wstrb;
  logic          fs_wlast;
  logic          fs_wvalid;
  logic          fs_wready;
  logic [1:0]    fs_bresp;
  logic          fs_bvalid;
  logic          fs_bready;
  logic [31:0]   fs_araddr;
  logic [7:0]    fs_arlen;
  logic [2:0]    fs_arsize;
  logic [1:0]    fs_arburst;
  logic          fs_arvalid;
  logic          fs_arready;
  logic [127:0]  fs_rdata;
  logic [1:0]    fs_rresp;
  logic          fs_rlast;
  logic          fs_rvalid;
  logic          fs_rready;

  // register port
  logic [11:0]   csr_awaddr;
  logic          csr_awvalid;
  logic          csr_awready;
  logic [31:0]   csr_wdata;
  logic [3:0]    csr_wstrb;
  logic          csr_wvalid;
  logic          csr_wready;
  logic [1:0]    csr_bresp;
  logic          csr_bvalid;
  logic          csr_bready;
  logic [11:0]   csr_araddr;
  logic          csr_arvalid;
  logic          csr_arready;
  logic [31:0]   csr_rdata;
  logic [1:0]    csr_rresp;
  logic          csr_rvalid;
  logic          csr_rready;
  logic          csr_irq;

  // video and scan
  logic [9:0]    vin0_data;
  logic [9:0]    vin1_data;
  logic [9:0]    vout0_data;
  logic [9:0]    vout1_data;
  logic          test_mode = 0;
  logic          scan_en = 0;
  logic [11:0]   scan_in = '0;
  logic [11:0]   scan_out;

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

  asc_tb_field_store store (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .awaddr  (fs_awaddr),
    .awlen   (fs_awlen),
    .awsize  (fs_awsize),
    .awburst (fs_awburst),
    .awvalid (fs_awvalid),
    .awready (fs_awready),
    .wdata   (fs_wdata),
    .wstrb   (fs_wstrb),
    .wlast   (fs_wlast),
    .wvalid  (fs_wvalid),
    .wready  (fs_wready),
    .bresp   (fs_bresp),
    .bvalid  (fs_bvalid),
    .bready  (fs_bready),
    .araddr  (fs_araddr),
    .arlen   (fs_arlen),
    .arsize  (fs_arsize),
    .arburst (fs_arburst),
    .arvalid (fs_arvalid),
    .arready (fs_arready),
    .rdata   (fs_rdata),
    .rresp   (fs_rresp),
    .rlast   (fs_rlast),
    .rvalid  (fs_rvalid),
    .rready  (fs_rready)
  );

  asc_tb_csr_host host (
    .clk     (cfg_clk),
    .rst_n   (cfg_rst_n),
    .awaddr  (csr_awaddr),
    .awvalid (csr_awvalid),
    .awready (csr_awready),
    .wdata   (csr_wdata),
    .wstrb   (csr_wstrb),
    .wvalid  (csr_wvalid),
    .wready  (csr_wready),
    .bresp   (csr_bresp),
    .bvalid  (csr_bvalid),
    .bready  (csr_bready),
    .araddr  (csr_araddr),
    .arvalid (csr_arvalid),
    .arready (csr_arready),
    .rdata   (csr_rdata),
    .rresp   (csr_rresp),
    .rvalid  (csr_rvalid),
    .rready  (csr_rready)
  );

  asc_tb_video_source source0 (
    .clk  (vin0_clk),
    .data (vin0_data)
  );

  asc_tb_video_source source1 (
    .clk  (vin1_clk),
    .data (vin1_data)
  );

  asc_tb_video_sink #(.CHANNEL(0)) sink0 (
    .clk   (vout_clk),
    .rst_n (vout_rst_n),
    .data  (vout0_data)
  );

  asc_tb_video_sink #(.CHANNEL(1)) sink1 (
    .clk   (vout_clk),
    .rst_n (vout_rst_n),
    .data  (vout1_data)
  );

  asc_tb_reference reference0 ();
  asc_tb_reference reference1 ();

  // case data
  string         test;
  string         case_name;
  logic [31:0]   params [64];
  logic [31:0]   coef_luma [1024];
  logic [31:0]   coef_chroma [1024];
  logic [31:0]   coef_new [8];
  logic [31:0]   infield0 [1024];
  logic [31:0]   infield1 [1024];
  logic [31:0]   outfield0 [2048];
  logic [31:0]   outfield1 [2048];
  logic [127:0]  motion0 [1 << 15];
  logic [127:0]  motion1 [1 << 15];

  // run state
  string         finding = "R1";
  realtime       zero;
  realtime       deadline = 5_000_000.0;
  int            case_fields [2];
  int            status_reads [2];
  int            status_wrong [2];
  int            motion_lines [2];
  int            motion_wrong [2];
  bit            measure [2];
  logic [31:0]   advance_at [2][int];
  int            case_until [2] = '{1 << 30, 1 << 30};
  int            reference_from [2] = '{1 << 30, 1 << 30};
  realtime       perturbed_at [2] = '{1.0e12, 1.0e12};
  realtime       epoch [2];
  realtime       count_epoch [2];
  realtime       off_from [2][$];
  realtime       off_until [2][$];
  bit            channel_off [2];
  bit            incomplete0 [int];
  bit            incomplete1 [int];
  int            reference_fields [2];
  int            reference_valid [2];
  int            reference_motion_lines [2];
  bit            reference_motion_pending [2];
  int            underflow_allowed [2];
  bit            underflow_reported [2];
  int            recommitted_set = -1;
  int            recommitted_lines [2][int];
  int            valid_fields [2] = '{1 << 20, 1 << 20};
  int            substituted [2];
  int            substituted_wrong [2];
  bit            field_valid [2][int];
  int            line_set [2][longint];
  int            vstep_from [2] = '{1 << 30, 1 << 30};
  logic [31:0]   vstep_new [2];

  function automatic logic [31:0] channel_param(int c, int i);
    return params[16 + 24 * c + i];
  endfunction

  function automatic logic [11:0] channel_register(int c, logic [11:0] offset);
    return 12'h100 + 12'h40 * c + offset;
  endfunction

  function automatic logic [31:0] outfield(int c, int j, int w);
    return c == 0 ? outfield0[8 * j + w] : outfield1[8 * j + w];
  endfunction

  function automatic logic [31:0] infield(int c, int k, int w);
    return c == 0 ? infield0[4 * k + w] : infield1[4 * k + w];
  endfunction

  function automatic int motion_beats(int c);
    return (channel_param(c, C_LINE_PIXELS) + 31) / 32;
  endfunction

  function automatic logic [127:0] expected_motion(int c, int index);
    return c == 0 ? motion0[index] : motion1[index];
  endfunction

  function automatic int sink_field(int c);
    return c == 0 ? sink0.field : sink1.field;
  endfunction

  function automatic int sink_lines_equal(int c);
    return c == 0 ? sink0.lines_matched + sink0.lines_matched_new : sink1.lines_matched + sink1.lines_matched_new;
  endfunction

  function automatic realtime sink_start(int c, int k);
    return c == 0 ? sink0.field_start_time[k] : sink1.field_start_time[k];
  endfunction

  function automatic void sink_follow(int c, int k, int j);
    if (c == 0)
      sink0.field_case[k] = j;
    else
      sink1.field_case[k] = j;
  endfunction

  function automatic int sink_shown(int c, int k, int l);
    longint index;

    index = sink0.key(k, l, 0);
    if (c == 0)
      return sink0.shown_in.exists(index) ? sink0.shown_in[index] : -2;
    return sink1.shown_in.exists(index) ? sink1.shown_in[index] : -2;
  endfunction

  // polled, because a wait on the sink's count resumes in every time step
  task automatic wait_for_field(int c, int k);
    while (sink_field(c) < k)
      @(posedge vout_clk);
  endtask

  function automatic void sink_measure(int c, bit on);
    if (c == 0)
      sink0.measuring = on;
    else
      sink1.measuring = on;
  endfunction

  function automatic bit file_exists(string name);
    int descriptor;

    descriptor = $fopen(name, "r");
    if (descriptor == 0)
      return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  task automatic wait_until(realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 10.0;
    forever begin
      #(core_period / 2.0);
      core_clk = 1;
      cfg_clk = ~cfg_clk;
      core_cycles++;
      #(core_period / 2.0);
      core_clk = 0;
    end
  end

  initial begin
    #3.1;
    forever begin
      vin0_clk = 1;
      #(vin_period / 2.0);
      vin0_clk = 0;
      #(vin_period - vin_period / 2.0);
    end
  end

  initial begin
    #11.7;
    forever begin
      vin1_clk = 1;
      #(vin_period / 2.0);
      vin1_clk = 0;
      #(vin_period - vin_period / 2.0);
    end
  end

  initial begin
    #7.3;
    forever begin
      wait (!vout_clock_held);
      vout_clk = 1;
      #(vout_period / 2.0);
      vout_clk = 0;
      #(vout_period - vout_period / 2.0);
    end
  end

  // watchdog
  initial begin
    forever begin
      #10_000;
      if ($realtime > deadline) begin
        fail("watchdog", $sformatf("run %s still going at %0.0f ns", test, $realtime));
        finish_run();
      end
      if (host.timeouts > 3) begin
        fail("watchdog", "the register port stopped answering");
        finish_run();
      end
    end
  end

  // coefficient commit latency in core cycles, from the address handshake to the response
  longint        commit_taken_at;
  bit            commit_open;
  int            commit_latency;
  int            commit_latency_idle = 1 << 20;

  always @(posedge core_clk) begin
    if (!commit_open && csr_awvalid && csr_awready && csr_awaddr == COEF_COMMIT) begin
      commit_open = 1;
      commit_taken_at = core_cycles;
    end else if (commit_open && csr_bvalid && csr_bready) begin
      commit_open = 0;
      commit_latency = int'(core_cycles - commit_taken_at);
      if (csr_bresp == OKAY && commit_latency < commit_latency_idle)
        commit_latency_idle = commit_latency;
    end
  end

  // case files
  task automatic load_case();
    string folder;

    folder = {"tests/cases/", case_name};
    if (!file_exists({folder, "/params.hex"}) || !file_exists("tests/cases/coef_luma.hex")) begin
      fail("bench", $sformatf("case %s is missing from tests/cases", case_name));
      finish_run();
    end
    $readmemh({folder, "/params.hex"}, params);
    $readmemh("tests/cases/coef_luma.hex", coef_luma);
    $readmemh("tests/cases/coef_chroma.hex", coef_chroma);
    $readmemh({folder, "/vin0.hex"}, source0.samples);
    $readmemh({folder, "/vin1.hex"}, source1.samples);
    $readmemh({folder, "/infield0.hex"}, infield0);
    $readmemh({folder, "/infield1.hex"}, infield1);
    $readmemh({folder, "/outfield0.hex"}, outfield0);
    $readmemh({folder, "/outfield1.hex"}, outfield1);
    $readmemh({folder, "/outline0.hex"}, sink0.line_record);
    $readmemh({folder, "/outline1.hex"}, sink1.line_record);
    $readmemh({folder, "/vout0.hex"}, sink0.expected_old);
    $readmemh({folder, "/vout1.hex"}, sink1.expected_old);
    $readmemh({folder, "/motion0.hex"}, motion0);
    $readmemh({folder, "/motion1.hex"}, motion1);
    $readmemh({folder, "/vin0.hex"}, reference0.samples);
    $readmemh({folder, "/vin1.hex"}, reference1.samples);
    $readmemh("tests/cases/coef_luma.hex", reference0.coef_luma);
    $readmemh("tests/cases/coef_chroma.hex", reference0.coef_chroma);
    $readmemh("tests/cases/coef_luma.hex", reference1.coef_luma);
    $readmemh("tests/cases/coef_chroma.hex", reference1.coef_chroma);
    if (params[P_FORMAT] != 32'had5c0001) begin
      fail("bench", $sformatf("case %s has format %h", case_name, params[P_FORMAT]));
      finish_run();
    end
    if (params[P_COEF_REWRITE][31]) begin
      $readmemh({folder, "/coef_new.hex"}, coef_new);
      $readmemh({folder, "/vout0_new.hex"}, sink0.expected_new);
      $readmemh({folder, "/vout1_new.hex"}, sink1.expected_new);
      sink0.new_loaded = 1;
      sink1.new_loaded = 1;
    end
    vin_period = params[P_VIN_PERIOD_PS] / 1000.0;
    vout_period = params[P_VOUT_PERIOD_PS] / 1000.0;
    if (params[P_CORE_PERIOD_PS] != $rtoi(core_period * 1000.0 + 0.5))
      note("bench", $sformatf("core_clk runs at %0.3f ns where the case assumed %0d ps", core_period,
                              params[P_CORE_PERIOD_PS]));
    for (int c = 0; c < 2; c++) begin
      case_fields[c] = channel_param(c, C_OUT_FIELDS);
      if (channel_param(c, C_FIRST_VALID) + valid_fields[c] < case_fields[c])
        case_fields[c] = channel_param(c, C_FIRST_VALID) + valid_fields[c];
      underflow_allowed[c] = channel_param(c, C_UNDERFLOW_COUNT);
      for (int k = 0; k < channel_param(c, C_IN_FIELDS); k++)
        if (!infield(c, k, 0)[2])
          mark_incomplete(c, k);
    end
  endtask

  // rasters and address map
  task automatic configure_models();
    for (int c = 0; c < 2; c++) begin
      store.fs_base[c] = channel_param(c, C_FS_BASE) >> 23;
      store.mo_base[c] = channel_param(c, C_MO_BASE) >> 18;
      store.line_pixels[c] = channel_param(c, C_LINE_PIXELS);
      store.in_lines[c] = channel_param(c, C_IN_LINES);
      store.out_lines[c] = channel_param(c, C_OUT_LINES);
    end
    reference0.configure(channel_param(0, C_LINE_PIXELS), channel_param(0, C_IN_LINES),
                         channel_param(0, C_OUT_LINES), channel_param(0, 3), channel_param(0, C_FIELD_ORDER));
    reference1.configure(channel_param(1, C_LINE_PIXELS), channel_param(1, C_IN_LINES),
                         channel_param(1, C_OUT_LINES), channel_param(1, 3), channel_param(1, C_FIELD_ORDER));
    sink0.configure(channel_param(0, C_LINE_PIXELS), channel_param(0, C_OUT_HBLANK),
                    channel_param(0, C_OUT_VBLANK0), channel_param(0, C_OUT_VBLANK1),
                    channel_param(0, C_OUT_LINES), vout_period);
    sink1.configure(channel_param(1, C_LINE_PIXELS), channel_param(1, C_OUT_HBLANK),
                    channel_param(1, C_OUT_VBLANK0), channel_param(1, C_OUT_VBLANK1),
                    channel_param(1, C_OUT_LINES), vout_period);
  endtask

  // the case is not loaded yet when a run asks for more input, so its field count is taken here
  bit            continue_fields = 0;

  task automatic start_sources();
    if (continue_fields) begin
      source0.restart_field = channel_param(0, C_IN_FIELDS);
      source1.restart_field = channel_param(1, C_IN_FIELDS);
    end
    source0.configure(channel_param(0, C_LINE_PIXELS), channel_param(0, C_IN_LINES),
                      channel_param(0, C_IN_VBLANK0), channel_param(0, C_IN_VBLANK1),
                      channel_param(0, C_IN_HBLANK), channel_param(0, C_IN_FIRST_F),
                      channel_param(0, C_IN_FIELDS), zero + channel_param(0, C_VIN_START_NS),
                      int'(channel_param(0, C_ERROR_FIELD)), int'(channel_param(0, C_ERROR_LINE)), vin_period);
    source1.configure(channel_param(1, C_LINE_PIXELS), channel_param(1, C_IN_LINES),
                      channel_param(1, C_IN_VBLANK0), channel_param(1, C_IN_VBLANK1),
                      channel_param(1, C_IN_HBLANK), channel_param(1, C_IN_FIRST_F),
                      channel_param(1, C_IN_FIELDS), zero + channel_param(1, C_VIN_START_NS),
                      int'(channel_param(1, C_ERROR_FIELD)), int'(channel_param(1, C_ERROR_LINE)), vin_period);
  endtask

  // registers
  // the sets that the case's lines use load first, and the rest only in runs that leave the case
  bit            set_loaded [128];
  bit            load_all;
  bit            luma_kept [128];
  bit            loading;

  function automatic void mark_case_sets();
    int lines;

    for (int c = 0; c < 2; c++) begin
      lines = channel_param(c, C_OUT_LINES) * channel_param(c, C_OUT_FIELDS);
      for (int i = 0; i < lines; i++)
        set_loaded[c == 0 ? sink0.line_record[i][6:0] : sink1.line_record[i][6:0]] = 1;
    end
  endfunction

  task automatic load_coefficients(bit remaining);
    while (loading)
      @(posedge cfg_clk);
    loading = 1;
    for (int set = 0; set < 128; set++) begin
      if (set_loaded[set] == remaining)
        continue;
      set_loaded[set] = 1;
      if (!luma_kept[set]) begin
        for (int w = 0; w < 8; w++)
          host.write_ok(COEF_STAGE + 12'(4 * w), coef_luma[8 * set + w]);
        host.write_ok(COEF_COMMIT, set);
      end
      for (int w = 0; w < 8; w++)
        host.write_ok(COEF_STAGE + 12'(4 * w), coef_chroma[8 * set + w]);
      host.write_ok(COEF_COMMIT, 32'h100 + set);
    end
    loading = 0;
  endtask

  task automatic program_channel(int c);
    logic [31:0] mask;

    for (int i = 0; i < 10; i++) begin
      host.write_ok(channel_register(c, 12'(4 * i)), channel_param(c, i));
      mask = i == C_FS_BASE ? 32'hff800000 : i == C_MO_BASE ? 32'hfffc0000 : 32'hffffffff;
      host.expect_value(channel_register(c, 12'(4 * i)), mask, channel_param(c, i), "R8");
    end
  endtask

  // skip IRQ_STATUS after a cfg reset, because core events still held set it again at once
  task automatic check_reset_values(bit with_events, logic [31:0] enables);
    host.expect_value(ID, 32'hffffffff, 32'h41534301, "R8");
    host.expect_value(CTRL, 32'hffffffff, enables, "R8");
    if (with_events)
      host.expect_value(IRQ_STATUS, 32'hffffffff, 0, "R8");
    host.expect_value(channel_register(0, LINE_PIXELS), 32'hffffffff, 720, "R8");
    host.expect_value(channel_register(1, 12'h08), 32'hffffffff, 243, "R8");
    host.expect_value(channel_register(1, 12'h0c), 32'hffffffff, 32'h1301, "R8");
  endtask

  // unmapped addresses and partial strobes
  task automatic check_port_rules();
    logic [1:0] response;

    host.expect_value(12'h0f0, 32'hffffffff, 0, "R8");
    host.write(IRQ_ENABLE, 32'hfff, response, 4'h1);
    expect_response(response, OKAY, "write with strobes clear", "R8");
    host.expect_value(IRQ_ENABLE, 32'hffffffff, 0, "R8");
    host.write(12'h0f4, 32'h5, response);
    expect_response(response, OKAY, "write to an unmapped address", "R8");
  endtask

  // S6 and S3: a core reset in the middle of the words of a commit, which is the odd-numbered command
  // since the cfg reset; the channels are still off, so no fetch moves the commit
  int            reset_set = -1;
  int            reset_source;
  realtime       reset_time;

  task automatic reset_core_in_commit();
    logic [1:0] response;
    int spare;
    int command;

    for (int w = 0; w < 6; w += 2)
      if (coef_luma[8 * reset_set + w] == coef_luma[8 * reset_source + w]
          && coef_luma[8 * reset_set + w + 1] == coef_luma[8 * reset_source + w + 1])
        fail("bench", $sformatf("luma sets %0d and %0d share macro word %0d", reset_set, reset_source, w / 2));
    for (int w = 0; w < 8; w++)
      host.write_ok(COEF_STAGE + 12'(4 * w), coef_luma[8 * reset_source + w]);

    // time the words with a commit to a case set, which the case load writes again
    spare = 0;
    while (!set_loaded[spare])
      spare++;
    host.write_ok(COEF_COMMIT, spare);
    command = host.commands + 1;

    fork
      host.write(COEF_COMMIT, reset_set, response);
    join_none
    @(posedge core_clk iff (csr_awvalid && csr_awready && csr_awaddr == COEF_COMMIT));
    // the words go to the macro in the cycles ahead of the answer
    repeat (commit_latency_idle - 5)
      @(posedge core_clk);
    #(1.3);
    core_rst_n = 0;
    reset_time = $realtime;
    while (host.busy)
      @(posedge cfg_clk);
    note("S6", $sformatf("core reset %0d cycles after the commit of luma set %0d was taken, 5 before an undisturbed commit is answered",
                         commit_latency_idle - 5, reset_set));
    if (command % 2 == 0)
      fail("S3", $sformatf("the commit met by the core reset is command %0d since the cfg reset, not an odd one", command));
    else
      note("S3", $sformatf("core reset after %0d commands, the last a commit of luma set %0d", command, reset_set));
    wait_until($realtime + 200.0);
    core_rst_n = 1;
    wait_until($realtime + 1000.0);

    // the luma set holds the staged taps and no load writes it
    luma_kept[reset_set] = 1;
    for (int w = 0; w < 8; w++) begin
      reference0.coef_luma[8 * reset_set + w] = coef_luma[8 * reset_source + w];
      reference1.coef_luma[8 * reset_set + w] = coef_luma[8 * reset_source + w];
    end
  endtask

  task automatic set_up_scenario();
    #(101.3);
    core_rst_n = 1;
    #(37.1);
    vin0_rst_n = 1;
    vin1_rst_n = 1;
    #(23.9);
    cfg_rst_n = 1;
    #(200);

    check_reset_values(1, 0);
    check_port_rules();
    mark_case_sets();
    for (int w = 0; w < 8; w++) begin
      host.write_ok(COEF_STAGE + 12'(4 * w), 32'h01010101 << w);
      host.expect_value(COEF_STAGE + 12'(4 * w), 32'hffffffff, 32'h01010101 << w, "R7");
    end
    for (int c = 0; c < 2; c++)
      program_channel(c);
    host.write_ok(COMMIT, 32'h1);
    if (reset_set >= 0)
      reset_core_in_commit();
    host.write_ok(COMMIT, 32'h2);
    host.write_ok(IRQ_ENABLE, 32'hfff);
    host.write_ok(CTRL, params[P_CTRL]);
    zero = $realtime;
    note("bench", $sformatf("scenario %s starts, %0d register writes after reset", case_name, host.writes));

    // the channels send black until four input fields have arrived, so the sets load meanwhile
    fork
      begin
        load_coefficients(0);
        if (load_all)
          load_coefficients(1);
      end
    join_none

    configure_models();
    start_sources();
    deadline = zero + params[P_RUN_END_NS] + 1_500_000.0;
  endtask

  task automatic wait_sets_loaded(realtime by);
    while (loading)
      @(posedge cfg_clk);
    if ($realtime > zero + by)
      fail("bench", $sformatf("coefficient sets still loading at %0.0f ns", $realtime - zero));
  endtask

  task automatic release_outputs();
    wait_until(zero + params[P_VOUT_RELEASE_NS]);
    vout_rst_n = 1;
  endtask

  // status and motion per field
  task automatic compare_status(int c, int j, logic [11:0] offset, int word, string name, string tag);
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [1:0] response;

    host.read(channel_register(c, offset), value, response);
    expected = outfield(c, j, word);
    mask = word == 5 ? 32'hffffffff : outfield(c, j, word + 1);
    if (response != OKAY || (value & mask) != (expected & mask)) begin
      status_wrong[c]++;
      fail(tag, $sformatf("channel %0d output field %0d: %s reads %h, the case expects %h under mask %h",
                              c, j, name, value, expected, mask));
    end
    if (word == 5)
      advance_at[c][j] = value;
  endtask

  task automatic compare_motion(int c, int j);
    logic [31:0] base;
    logic [31:0] address;
    logic [127:0] seen;
    logic [127:0] expected;
    int lines;
    int beats;
    int wrong;

    lines = channel_param(c, C_OUT_LINES);
    beats = motion_beats(c);
    base = channel_param(c, C_MO_BASE);
    wrong = 0;
    for (int l = 0; l < lines; l++) begin
      for (int b = 0; b < beats; b++) begin
        address = base + l * 512 + b * 16;
        seen = store.peek(address);
        expected = expected_motion(c, (j * lines + l) * beats + b);
        if (seen != expected) begin
          wrong++;
          if (wrong <= 3)
            fail("R2", $sformatf("channel %0d motion after output field %0d, line %0d beat %0d: %h, expected %h",
                                 c, j, l, b, seen, expected));
        end
      end
      motion_lines[c]++;
    end
    if (wrong != 0)
      motion_wrong[c]++;
  endtask

  // underflow count so far
  task automatic check_underflow(int c, int k);
    logic [31:0] value;

    host.read_ok(UNDERFLOW_COUNT + 12'(4 * c), value);
    if (value[15:0] > underflow_allowed[c] && !underflow_reported[c]) begin
      underflow_reported[c] = 1;
      fail(finding, $sformatf("channel %0d counted %0d underflow events by output field %0d, expected at most %0d",
                              c, value[15:0], k, underflow_allowed[c]));
    end
  endtask

  // bench prediction after a disturbance
  function automatic realtime source_start(int c, int n);
    if (c == 0)
      return source0.field_start_time.exists(n) ? source0.field_start_time[n] : -1.0;
    return source1.field_start_time.exists(n) ? source1.field_start_time[n] : -1.0;
  endfunction

  function automatic realtime source_end(int c, int n);
    if (c == 0)
      return source0.field_end_time.exists(n) ? source0.field_end_time[n] : -1.0;
    return source1.field_end_time.exists(n) ? source1.field_end_time[n] : -1.0;
  endfunction

  function automatic int source_picture(int c, int n);
    return c == 0 ? source0.picture(n) : source1.picture(n);
  endfunction

  function automatic bit source_parity(int c, int n);
    return (channel_param(c, C_IN_FIRST_F) ^ n[0]) ^ channel_param(c, C_FIELD_ORDER) & 1;
  endfunction

  function automatic bit field_incomplete(int c, int n);
    if (c == 0)
      return incomplete0.exists(n);
    return incomplete1.exists(n);
  endfunction

  function automatic void mark_incomplete(int c, int n);
    if (c == 0)
      incomplete0[n] = 1;
    else
      incomplete1[n] = 1;
  endfunction

  // first field after enable or reset
  function automatic int first_source_field(int c);
    for (int n = 0; n < 1000; n++)
      if (source_start(c, n) > epoch[c] + 500.0)
        return n;
    return 0;
  endfunction

  // lines that output field k - 1 reached, from its motion writes and the lines it showed
  bit            line_reached [2][1024];
  bit            line_cut [2][1024];

  function automatic void infer_reached(int c, int k);
    logic [31:0] base;
    bit written;
    bit written_any [int];
    bit written_all [int];
    bit shown_full [int];
    int last;
    int skip_from;
    int skip_to;
    realtime since;

    base = channel_param(c, C_MO_BASE);
    since = k > 0 ? sink_start(c, k - 1) : 0.0;
    if (since < epoch[c])
      since = epoch[c];

    // the previous field reached every line up to the last one it wrote in full; a line before that keeps
    // older motion where a write stall beyond the limits lost its beats
    last = -1;
    for (int l = 0; l < channel_param(c, C_OUT_LINES); l++) begin
      written = 1;
      written_any[l] = 0;
      for (int b = 0; b < motion_beats(c); b++)
        if (store.write_time(base + l * 512 + b * 16) < since)
          written = 0;
        else
          written_any[l] = 1;
      written_all[l] = written;
      shown_full[l] = k > 0 && sink_shown(c, k - 1, l) == 2 * channel_param(c, C_LINE_PIXELS);
      if (written)
        last = l;
    end

    // Lines that core skipped after a stall were neither shown nor given a motion beat, where a write stall
    // far beyond the limit can drop the beats of a line that was shown. Core keeps one range of skipped lines
    // a field, from the first skip to the end of the last.
    skip_from = -1;
    skip_to = -1;
    for (int l = 0; l < last; l++)
      if (!written_any[l] && !shown_full[l]) begin
        if (skip_from < 0)
          skip_from = l;
        skip_to = l;
      end
    if (skip_from > 0 && !written_all[skip_from - 1])
      skip_from--;

    // The line whose pass a skip cut has motion up to the cut only and is not shown in full, and the line
    // after it has no motion beat and is not shown in full. The cut line is not reached and its motion is not
    // compared, also where no line after the skip was written.
    for (int l = 0; l < channel_param(c, C_OUT_LINES); l++) begin
      line_reached[c][l] = l <= last && !(skip_from >= 0 && l >= skip_from && l <= skip_to);
      line_cut[c][l] = written_any[l] && !written_all[l] && !shown_full[l] && l + 1 < channel_param(c, C_OUT_LINES)
                       && !written_any[l + 1] && !shown_full[l + 1];
      if (line_cut[c][l])
        line_reached[c][l] = 0;
    end
  endfunction

  function automatic void set_motion_prev(int c, int k);
    logic [31:0] base;
    logic [31:0] address;
    logic [127:0] beat;

    base = channel_param(c, C_MO_BASE);
    infer_reached(c, k);
    for (int l = 0; l < channel_param(c, C_OUT_LINES); l++)
      for (int p = 0; p < channel_param(c, C_LINE_PIXELS); p++) begin
        address = base + l * 512 + (p / 32) * 16;
        beat = store.peek(address);
        if (c == 0)
          reference0.motion_prev[l][p] = line_reached[c][l] ? beat[4 * (p % 32) +: 4] : 4'd0;
        else
          reference1.motion_prev[l][p] = line_reached[c][l] ? beat[4 * (p % 32) +: 4] : 4'd0;
      end
  endfunction

  // motion of the last predicted field
  function automatic void check_reference_motion(int c, int k);
    logic [31:0] base;
    logic [127:0] beat;
    logic [3:0] expected;
    int wrong;

    base = channel_param(c, C_MO_BASE);
    infer_reached(c, k + 1);
    wrong = 0;
    for (int l = 0; l < channel_param(c, C_OUT_LINES); l++) begin
      if (store.write_time(base + l * 512) < sink_start(c, k) || line_cut[c][l])
        continue;
      for (int p = 0; p < channel_param(c, C_LINE_PIXELS); p++) begin
        beat = store.peek(base + l * 512 + (p / 32) * 16);
        expected = c == 0 ? reference0.motion_out[l][p] : reference1.motion_out[l][p];
        if (beat[4 * (p % 32) +: 4] != expected) begin
          wrong++;
          if (wrong <= 3)
            fail("R2", $sformatf("channel %0d motion of field %0d line %0d pixel %0d is %0d, expected %0d", c,
                                 k, l, p, beat[4 * (p % 32) +: 4], expected));
        end
      end
      reference_motion_lines[c]++;
    end
  endfunction

  function automatic realtime output_start_after(int c, realtime moment);
    for (int k = 0; k <= sink_field(c); k++)
      if (sink_start(c, k) > moment)
        return sink_start(c, k);
    return 1.0e12;
  endfunction

  // a channel stores no input field from its disable to the first output field start after its enable. A
  // negative margin widens each window and a positive one narrows it.
  function automatic bit channel_was_off(int c, realtime moment, realtime margin);
    realtime taken;

    foreach (off_from[c][i]) begin
      taken = i < off_until[c].size() ? output_start_after(c, off_until[c][i]) : 1.0e12;
      if (moment > off_from[c][i] + margin && moment < taken - margin)
        return 1;
    end
    return 0;
  endfunction

  // output field starts that core had taken at the latest set read, and its field
  logic [7:0]    taken_count [2];
  int            taken_field [2];

  task automatic predict_field(int c, int k);
    logic [31:0] field_status;
    logic [31:0] phase_status;
    logic [1:0] response;
    int first;
    int sequence_number [4];
    int pictures [4];
    bit parities [4];
    bit valid;
    int total;

    host.read(channel_register(c, FIELD_STATUS), field_status, response);
    host.read(channel_register(c, PHASE_STATUS), phase_status, response);
    taken_count[c] = phase_status[15:8];
    taken_field[c] = k;
    valid = phase_status[4] && !channel_off[c];
    first = first_source_field(c);
    for (int i = 0; i < 4; i++) begin
      sequence_number[i] = field_status[8 * i +: 8];
      pictures[i] = source_picture(c, first + sequence_number[i]);
      parities[i] = source_parity(c, first + sequence_number[i]);
    end

    // input fields started
    begin
      int certain;
      int possible;
      int started;

      certain = 0;
      possible = 0;
      started = 0;
      // disabled channel ignores input
      for (int n = 0; n < 1000 && source_start(c, n) >= 0; n++) begin
        started = n + 1;
        if (source_start(c, n) > count_epoch[c] + 500.0 && source_start(c, n) < $realtime - 1000.0
            && !channel_was_off(c, source_start(c, n), -500.0))
          certain++;
        if (source_start(c, n) > count_epoch[c] - 500.0 && !channel_was_off(c, source_start(c, n), 500.0))
          possible++;
      end
      if (!channel_off[c] && (phase_status[23:16] < certain % 256 || phase_status[23:16] > possible % 256))
        fail(finding, $sformatf("channel %0d field %0d: PHASE_STATUS counts %0d input fields started, the inputs started %0d",
                                c, k, phase_status[23:16], certain));
      else if (started >= phase_status[23:16] && count_epoch[c] == epoch[c])
        first = started - phase_status[23:16];
    end

    // field set rules
    if (valid) begin
      if (!(sequence_number[0] > sequence_number[1] && sequence_number[1] > sequence_number[2] && sequence_number[2] > sequence_number[3]))
        fail(finding, $sformatf("channel %0d field %0d: FIELD_STATUS %h does not age from F0 to F3", c, k,
                                field_status));
      if (parities[1] == parities[0] || parities[2] != parities[0] || parities[3] == parities[0])
        fail(finding, $sformatf("channel %0d field %0d: FIELD_STATUS %h does not alternate in parity", c, k,
                                field_status));
      for (int i = 0; i < 4; i++)
        if (source_end(c, first + sequence_number[i]) < 0 || source_end(c, first + sequence_number[i]) > sink_start(c, k))
          fail(finding, $sformatf("channel %0d field %0d: F%0d is input field %0d, which had not ended", c, k, i,
                                  first + sequence_number[i]));
      for (int i = 0; i < 4; i++)
        if (field_incomplete(c, first + sequence_number[i]))
          fail("R9", $sformatf("channel %0d field %0d uses incomplete input field %0d as F%0d", c, k,
                               first + sequence_number[i], i));
      if (reference_valid[c] == 0)
        note(finding, $sformatf("channel %0d field %0d: first valid set after the %s, FIELD_STATUS %h, input fields %0d %0d %0d %0d, phase %0d",
                                c, k, test, field_status, first + sequence_number[0], first + sequence_number[1],
                                first + sequence_number[2], first + sequence_number[3], phase_status[2:0]));
      reference_valid[c]++;
    end

    if (c == 0) begin
      reference0.vstep = k >= vstep_from[0] ? vstep_new[0] : channel_param(0, C_VSTEP);
      reference0.compute(sink0.field_f, pictures, parities, phase_status[2:0], valid);
    end else begin
      reference1.vstep = k >= vstep_from[1] ? vstep_new[1] : channel_param(1, C_VSTEP);
      reference1.compute(sink1.field_f, pictures, parities, phase_status[2:0], valid);
    end
    field_valid[c][k] = valid;
    for (int l = 0; l < channel_param(c, C_OUT_LINES); l++)
      line_set[c][sink0.key(k, l, 0)] = c == 0 ? reference0.line_set[l] : reference1.line_set[l];
    recommitted_lines[c][k] = 0;
    for (int l = 0; l < channel_param(c, C_OUT_LINES); l++)
      if (valid && (c == 0 ? reference0.line_set[l] : reference1.line_set[l]) == recommitted_set)
        recommitted_lines[c][k]++;
    total = 2 * channel_param(c, C_LINE_PIXELS);
    for (int l = 0; l < channel_param(c, C_OUT_LINES); l++)
      for (int i = 0; i < total; i++)
        if (c == 0)
          sink0.computed[sink0.key(k, l, i)] = reference0.line_out[l][i];
        else
          sink1.computed[sink1.key(k, l, i)] = reference1.line_out[l][i];
    if (c == 0)
      sink0.field_computed[k] = 1;
    else
      sink1.field_computed[k] = 1;
    reference_fields[c]++;
    reference_motion_pending[c] = valid;
  endtask

  // a valid set whose sequence numbers skip a field stands in for a lost one
  function automatic bit substitutes(int c, int k);
    logic [31:0] status;

    if (!outfield(c, k, 0)[2])
      return 0;
    status = outfield(c, k, 1);
    for (int i = 0; i < 3; i++)
      if (status[8 * i +: 8] != status[8 * (i + 1) +: 8] + 8'd1)
        return 1;
    return 0;
  endfunction

  // Core takes an output field start once it has finished the previous field, which under an R stall comes
  // only after the stall and can come microseconds later. In the runs that set this, the bench waits until
  // PHASE_STATUS counts the start before it reads the set.
  bit            read_after_stall;

  task automatic wait_start_taken(int c, int k);
    logic [31:0] value;
    logic [7:0] due;

    wait_until(store.r_stall_until);
    due = 8'(taken_count[c] + k - taken_field[c]);
    do begin
      wait_until($realtime + 1000.0);
      host.read_ok(channel_register(c, PHASE_STATUS), value);
    end while (value[15:8] != due && sink_field(c) == k);
    if (value[15:8] != due)
      fail("R9", $sformatf("channel %0d had not taken the start of output field %0d when the next one came, PHASE_STATUS %h, %0d starts due",
                           c, k, value, due));
    wait_until($realtime + params[P_STATUS_READ_NS]);
  endtask

  task automatic follow_channel(int c);
    int k;
    int wrong;
    string tag;

    k = 0;
    forever begin
      wait_for_field(c, k);

      if (k >= reference_from[c]) begin
        // a field's last motion writes land once a W stall over its end is over
        wait_until(store.w_stall_until + 1000.0);
        if (reference_motion_pending[c] && $realtime > perturbed_at[c] + 1000.0)
          check_reference_motion(c, k - 1);
        reference_motion_pending[c] = 0;
        set_motion_prev(c, k);
        wait_until(sink_start(c, k) + params[P_STATUS_READ_NS]);
        if (read_after_stall && sink_start(c, k) > store.r_stall_from && sink_start(c, k) < store.r_stall_until)
          wait_start_taken(c, k);
        predict_field(c, k);
        k++;
        continue;
      end

      if (k < case_fields[c] && k < case_until[c])
        sink_follow(c, k, k);
      sink_measure(c, measure[c] && k >= channel_param(c, C_FIRST_VALID) && k < case_fields[c]);
      if (k <= case_fields[c]) begin
        wait_until(sink_start(c, k) + params[P_STATUS_READ_NS]);
        if ($realtime < perturbed_at[c]) begin
          if (k > 0 && outfield(c, k - 1, 0)[8])
            compare_motion(c, k - 1);
          tag = substitutes(c, k) ? "S1" : finding;
          wrong = status_wrong[c];
          compare_status(c, k, FIELD_STATUS, 1, "FIELD_STATUS", tag);
          compare_status(c, k, PHASE_STATUS, 3, "PHASE_STATUS", tag);
          compare_status(c, k, ADVANCE_COUNT, 5, "ADVANCE_COUNT", tag);
          check_underflow(c, k);
          status_reads[c]++;
          if (tag == "S1") begin
            substituted[c]++;
            if (status_wrong[c] != wrong)
              substituted_wrong[c]++;
          end
        end
      end
      k++;
    end
  endtask

  // switch to the bench prediction
  function automatic void leave_case(int c, bit blank_allowed);
    perturbed_at[c] = $realtime;
    case_until[c] = sink_field(c) + 1;
    reference_from[c] = sink_field(c) + 1;
    if (c == 0) begin
      sink0.allow_blank_lines |= blank_allowed;
      sink0.allow_partial_lines |= blank_allowed;
    end else begin
      sink1.allow_blank_lines |= blank_allowed;
      sink1.allow_partial_lines |= blank_allowed;
    end
  endfunction

  task automatic run_scenario();
    fork
      release_outputs();
      follow_channel(0);
      follow_channel(1);
    join_none
  endtask

  // the last status read of the fields compared, RUN_END_NS when every field is
  function automatic realtime case_end();
    realtime last;

    last = 0;
    for (int c = 0; c < 2; c++)
      if (outfield(c, case_fields[c], 6) + params[P_STATUS_READ_NS] > last)
        last = outfield(c, case_fields[c], 6) + params[P_STATUS_READ_NS];
    return last;
  endfunction

  function automatic int two_line_passes(int c);
    return outfield(c, case_fields[c], 5) & 32'hffff;
  endfunction

  function automatic int priming_passes(int c);
    return outfield(c, case_fields[c] - 1, 5) >> 16;
  endfunction

  task automatic wait_for_scenario_end();
    wait_until(zero + case_end() + 1000.0);
    while (status_reads[0] < case_fields[0] + 1 && perturbed_at[0] > 1.0e11
           || status_reads[1] < case_fields[1] + 1 && perturbed_at[1] > 1.0e11)
      #1000;
  endtask

  task automatic check_pass_counts();
    for (int c = 0; c < 2; c++)
      if (advance_at[c].exists(case_fields[c]) && advance_at[c].exists(case_fields[c] - 1)
          && (advance_at[c][case_fields[c]][15:0] != two_line_passes(c)
              || advance_at[c][case_fields[c] - 1][31:16] != priming_passes(c)))
        fail("R1", $sformatf("channel %0d made %0d two-line and %0d priming passes, the case expects %0d and %0d", c,
                             advance_at[c][case_fields[c]][15:0], advance_at[c][case_fields[c] - 1][31:16],
                             two_line_passes(c), priming_passes(c)));
  endtask

  task automatic check_final_counts(logic [31:0] irq_mask = 32'hffffffff);
    host.expect_value(IRQ_STATUS, irq_mask, params[P_IRQ_STATUS], finding);
    for (int c = 0; c < 2; c++) begin
      host.expect_value(PROT_COUNT + 12'(4 * c), 32'hffff, channel_param(c, C_PROT_COUNT), finding);
      host.expect_value(UNDERFLOW_COUNT + 12'(4 * c), 32'hffff, channel_param(c, C_UNDERFLOW_COUNT), finding);
    end
  endtask

  // summary
  function automatic void report_channel(int c);
    int checked;
    int matched;
    int matched_new;
    int blank;
    int partial;
    int wrong;
    int structure;

    checked = c == 0 ? sink0.lines_checked : sink1.lines_checked;
    matched = c == 0 ? sink0.lines_matched : sink1.lines_matched;
    matched_new = c == 0 ? sink0.lines_matched_new : sink1.lines_matched_new;
    blank = c == 0 ? sink0.lines_blank : sink1.lines_blank;
    partial = c == 0 ? sink0.lines_partial : sink1.lines_partial;
    wrong = c == 0 ? sink0.lines_wrong : sink1.lines_wrong;
    structure = c == 0 ? sink0.structure_errors : sink1.structure_errors;
    $display("%s channel %0d: %0d fields, %0d lines compared, %0d equal%s, %0d blank, %0d cut short, %0d wrong, %0d raster errors",
             finding, c, sink_field(c) + 1, checked, matched,
             matched_new > 0 ? $sformatf(" (%0d more with the rewritten set)", matched_new) : "",
             blank, partial, wrong, structure);
    $display("%s channel %0d: %0d status reads, %0d wrong; motion %0d lines compared, %0d fields wrong",
             finding, c, status_reads[c], status_wrong[c], motion_lines[c], motion_wrong[c]);
    if (reference_fields[c] > 0)
      $display("%s channel %0d: %0d fields predicted by the bench after the %s, %0d with a valid set, %0d motion lines compared",
               finding, c, reference_fields[c], test, reference_valid[c], reference_motion_lines[c]);
    if (advance_at[c].exists(case_fields[c]) && advance_at[c].exists(case_fields[c] - 1))
      $display("%s channel %0d: %0d two-line passes and %0d priming passes in %0d output fields by ADVANCE_COUNT, the case expects %0d and %0d",
               finding, c, advance_at[c][case_fields[c]][15:0], advance_at[c][case_fields[c] - 1][31:16],
               case_fields[c], two_line_passes(c), priming_passes(c));
  endfunction

  task automatic finish_run();
    if (store.unwritten_reads != 0)
      fail("R9", $sformatf("%0d fill beats read that no input field wrote, the first at %h", store.unwritten_reads,
                           store.first_unwritten_address));
    $display("run %s: %0d core cycles, %0d field-store beats written and %0d read, at most %0d reads outstanding, RREADY low at most %0d cycles, %0d register accesses",
             test, core_cycles, store.total_w_beats, store.total_r_beats, store.most_outstanding_reads, store.longest_r_hold,
             host.writes + host.reads);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // runs
  task automatic run_case(string name, string tag);
    case_name = name;
    finding = tag;
    load_case();
    set_up_scenario();
    run_scenario();
  endtask

  task automatic finish_case();
    wait_for_scenario_end();
    check_final_counts();
    check_pass_counts();
    report_channel(0);
    report_channel(1);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    case (test)
      "workload": run_workload();
      "conv625": begin
        // late write responses keep more than two bursts waiting for theirs
        store.write_latency = 300;
        valid_fields = '{2, 2};
        run_case("bars_moving", "R1");
        finish_case();
        field_start_races();
        found_set_races();
      end
      "conv525": begin
        // the longest read latency that the integration notes allow
        store.read_latency = 100;
        valid_fields = '{1, 1};
        run_case("moving_bars", "R1");
        stall_writes_in_line();
        finish_case();
      end
      "motion": begin
        store.ready_percent = 60;
        // channel 1 moves from 525 to 625 lines, and its second field takes the first one's motion
        valid_fields = '{1, 2};
        run_case("bars_moving", "R2");
        finish_case();
      end
      "coef_race": run_coef_race();
      "reset_core": begin
        run_reset_core();
        interpolation_after_core_reset();
      end
      "reset_cfg": begin
        run_reset_cfg();
        late_field_start();
      end
      "reset_vin": run_reset_vin();
      "reset_vout": run_reset_vout();
      "stalls": begin
        run_stalls();
        stall_field_start();
        stall_skip();
        line_rate();
      end
      "errors": begin
        run_errors();
        odd_line_lengths();
      end
      "disable": begin
        run_disable();
        reenable();
        incomplete_parity();
        line_start();
        stall_catch_up();
      end
      "catch_up_full": begin
        continue_input();
        load_all = 1;
        run_case("bars_moving", "R9");
        catch_up_full();
      end
      default: begin
        fail("bench", $sformatf("no run named %s", test));
      end
    endcase
    finish_run();
  end

  task automatic run_workload();
    measure = '{1, 1};
    valid_fields = '{1, 1};
    run_case("moving_bars", "R4");

    // the rate is taken over the whole fields compared
    wait_until(zero + case_end());
    check_final_counts();
    report_channel(0);
    report_channel(1);
    begin
      real rate;
      rate = 0;
      rate += sink0.active_samples == 0 ? 0 : 1000.0 * sink0.valid_samples / (sink0.active_samples * vout_period);
      rate += sink1.active_samples == 0 ? 0 : 1000.0 * sink1.valid_samples / (sink1.active_samples * vout_period);
      $display("R4 %0d and %0d valid samples in %0d and %0d active sample times", sink0.valid_samples,
               sink1.valid_samples, sink0.active_samples, sink1.active_samples);
      $display("FIGURE output_msps %0.3f", rate);
      $display("FIGURE cycles %0d", core_cycles);
      if (rate < 54.0)
        fail("R4", $sformatf("both outputs carry %0.3f Msamples/s during active lines, below 54", rate));
    end
  endtask

  task automatic run_coef_race();
    logic [31:0] rewrite;
    logic [31:0] overwrite;
    logic [1:0] commit_response;
    logic [1:0] stage_response;
    bit early;
    realtime settle;

    valid_fields = '{2, 2};
    run_case("coef_race", "R7");
    rewrite = params[P_COEF_REWRITE];
    wait_until(zero + params[P_COEF_REWRITE_NS]);
    while (loading)
      @(posedge cfg_clk);
    for (int w = 0; w < 8; w++)
      host.write_ok(COEF_STAGE + 12'(4 * w), coef_new[w]);
    settle = zero + params[P_COEF_REWRITE_NS] + params[P_COEF_SETTLE_NS];

    // S5: commit at the start of a line, when both channels fetch, and offer a staging write at once
    while (!(fs_arvalid && fs_arready && fs_araddr[31:18] == store.mo_base[0]) && $realtime < settle - 1500.0)
      @(negedge core_clk);
    // staging word 4 holds taps of the third macro word, so an early answer would tear the set
    overwrite = ~coef_new[4];
    host.write_pair(COEF_COMMIT, {23'h0, rewrite[8:0]}, COEF_STAGE + 12'h10, overwrite, commit_response,
                    stage_response, early);
    expect_response(commit_response, OKAY, "rewrite commit", "S5");
    expect_response(stage_response, OKAY, "staging write offered right after the commit", "S5");
    if (early)
      fail("S5", "the staging write was taken before the commit was answered");
    if (commit_latency < commit_latency_idle)
      fail("S5", $sformatf("the commit was answered after %0d cycles, %0d cycles before its fourth word can be written",
                           commit_latency, commit_latency_idle - commit_latency));
    else
      note("S5", $sformatf("commit answered after %0d core cycles, %0d more than without a fetch, staging write taken after it",
                           commit_latency, commit_latency - commit_latency_idle));
    host.expect_value(COEF_STAGE + 12'h10, 32'hffffffff, overwrite, "S5");
    if ($realtime > settle)
      fail("R7", $sformatf("the coefficient commit completed at %0.0f ns, after %0.0f ns", $realtime - zero,
                           settle - zero));
    finish_case();
    if (sink0.lines_matched_new + sink1.lines_matched_new == 0)
      fail("S5", "no line showed the rewritten set");
    else
      note("S5", $sformatf("%0d lines showed the whole rewritten set, none a mix",
                           sink0.lines_matched_new + sink1.lines_matched_new));
  endtask

  // perturbed runs
  task automatic continue_input();
    continue_fields = 1;
  endtask

  function automatic int source_field_now(int c);
    return c == 0 ? source0.field : source1.field;
  endfunction

  task automatic run_until(realtime moment);
    wait_until(moment);
    report_channel(0);
    report_channel(1);
  endtask

  task automatic at_core_phase(realtime offset, bit cfg_edge);
    @(posedge core_clk);
    if (cfg_edge != cfg_clk)
      @(posedge core_clk);
    #(core_period + offset);
  endtask

  task automatic expect_response(logic [1:0] response, logic [1:0] wanted, string what, string tag);
    if (response != wanted)
      fail(tag, $sformatf("%s answered %0d where %0d was due", what, response, wanted));
  endtask

  // lines after a disturbance that used a set, and how many of them were shown as predicted
  function automatic void count_set_lines(int set, realtime after, output int used, output int shown);
    int lines;

    used = 0;
    shown = 0;
    for (int c = 0; c < 2; c++) begin
      lines = channel_param(c, C_OUT_LINES);
      foreach (field_valid[c][k])
        if (field_valid[c][k] && sink_start(c, k) > after)
          for (int l = 0; l < lines; l++)
            if (line_set[c][sink0.key(k, l, 0)] == set && sink_shown(c, k, l) != -2) begin
              used++;
              if (sink_shown(c, k, l) == 2 * channel_param(c, C_LINE_PIXELS))
                shown++;
            end
    end
  endfunction

  task automatic run_reset_core();
    logic [31:0] value;
    logic [1:0] response;
    realtime release_time;
    int beat;
    int reads;
    int used;
    int shown;

    // set of line 0 of the first field that channel 1 interpolates after the later reset, not a case set
    reset_set = 94;
    reset_source = 35;
    continue_input();
    load_all = 1;
    run_case("bars_moving", "R6");
    wait_sets_loaded(413_000.0);
    wait_until(zero + 413_000.0);

    // mid-burst with reads outstanding, made likely by a slow subordinate
    store.ready_percent = 40;
    store.read_latency = 40;
    while (!(store.aw_queue.size() != 0 && store.w_beat >= 1 && store.ar_queue.size() >= 2)
           && $realtime < zero + 462_000.0)
      @(negedge core_clk);
    beat = store.w_beat;
    reads = store.ar_queue.size();
    store.ready_percent = 100;
    store.read_latency = 16;
    #(1.3);
    core_rst_n = 0;
    leave_case(0, 1);
    leave_case(1, 1);
    note("R6", $sformatf("core reset with %0d beats of a write burst sent and %0d reads outstanding", beat, reads));

    host.write(COEF_STAGE, 32'h5a5a5a5a, response);
    expect_response(response, SLVERR, "staging write while core is in reset", "R6");
    host.read(channel_register(0, FIELD_STATUS), value, response);
    expect_response(response, SLVERR, "FIELD_STATUS read while core is in reset", "R6");
    if (value != 0)
      fail("R6", $sformatf("FIELD_STATUS reads %h while core is in reset", value));
    host.expect_value(STATUS, 32'h2, 32'h2, "R6");
    host.expect_value(CTRL, 32'hffffffff, 0, "R6");
    wait_until($realtime + 200.0);

    // accesses in the first cycle after
    release_time = $realtime;
    core_rst_n = 1;
    for (int c = 0; c < 2; c++) begin
      automatic int channel = c;
      automatic int field = sink_field(c);
      fork
        begin
          while (sink_field(channel) == field)
            @(negedge vout_clk);
          epoch[channel] = sink_start(channel, sink_field(channel)) + 150.0;
          count_epoch[channel] = epoch[channel];
        end
      join_none
    end
    host.write(COEF_STAGE + 12'h4, 32'h12345678, response, 4'hf, 1);
    host.read(COEF_STAGE + 12'h4, value, response);
    if (response == OKAY && value != 32'h12345678 && value != 0)
      fail("R6", $sformatf("staging word written at the end of the core reset reads %h", value));
    wait_until($realtime + 2000.0);
    host.expect_value(STATUS, 32'h2, 32'h0, "R6");
    host.expect_value(CTRL, 32'hffffffff, params[P_CTRL], "R6");
    if (store.resets_seen == 0)
      fail("R6", "the field-store model was not reset with core");

    // a torn, lost or false commit leaves the set other than the staged taps
    do begin
      #1000;
      count_set_lines(reset_set, reset_time, used, shown);
    end while ((used == 0 || reference_valid[0] == 0 || reference_valid[1] == 0) && $realtime < release_time + 1_000_000.0);
    run_until($realtime);
    if (reference_valid[0] == 0 || reference_valid[1] == 0)
      fail("R6", "a channel did not interpolate again after the core reset");
    if (used == 0)
      fail("S6", $sformatf("no line after the core resets used luma set %0d", reset_set));
    else if (shown != used)
      fail("S6", $sformatf("%0d of %0d lines with luma set %0d after the core resets differ from the committed taps (S3 if by a false command)",
                           used - shown, used, reset_set));
    else
      note("S6", $sformatf("%0d lines after the core resets show luma set %0d as committed in full, and no false command changed it",
                           used, reset_set));
  endtask

  // a field of more than 256 lines, so that motion line addresses use their ninth bit; short lines keep it
  // within the bench's time. channel 1 takes an odd count, 3 modulo 4, and the field after its tall one is
  // followed to its end, because m_prev of the last lines rests on the count of lines that a field reached
  int            tall_field [2];
  int            tall_lines [2] = '{260, 259};

  task automatic program_tall_raster();
    for (int c = 0; c < 2; c++) begin
      params[16 + 24 * c + C_OUT_LINES] = tall_lines[c];
      params[16 + 24 * c + C_VSTEP] = channel_param(c, C_IN_LINES) * 4096 / tall_lines[c];
      params[16 + 24 * c + C_OUT_HBLANK] = 4;
      params[16 + 24 * c + C_OUT_VBLANK0] = 4;
      params[16 + 24 * c + C_OUT_VBLANK1] = 4;
      program_channel(c);
    end
    host.write_ok(COMMIT, 32'h3);
    configure_models();
    sink0.allow_blank_lines = 0;
    sink0.allow_partial_lines = 0;
    sink1.allow_blank_lines = 0;
    sink1.allow_partial_lines = 0;
  endtask

  task automatic run_reset_vout();
    logic [31:0] value;
    logic [1:0] response;
    int lines;

    continue_input();
    load_all = 1;
    run_case("bars_moving", "R9");

    // every set is loaded first, because the first field after the reset may use any of them
    wait_sets_loaded(462_000.0);
    wait_until(zero + 462_000.0);
    while (!sink0.in_active)
      @(negedge vout_clk);
    #(3.7);
    vout_rst_n = 0;
    leave_case(0, 1);
    leave_case(1, 1);
    note("R9", $sformatf("output reset in line %0d of output field %0d", sink0.active_line, sink0.field));
    wait_until($realtime + 150.0);
    vout_rst_n = 1;
    host.read(UNDERFLOW_COUNT, value, response, 1);
    expect_response(response, OKAY, "register read at the end of the output reset", "R9");
    late_field_end();
    wait_until(zero + 528_000.0);
    reset_vout_at_move_change(1);

    // the tall field and the start of the next one, which checks its motion
    for (int c = 0; c < 2; c++)
      tall_field[c] = sink_field(c) + 1;
    run_until($realtime + (channel_param(0, C_OUT_VBLANK0) + channel_param(0, C_OUT_LINES))
                          * (8 + channel_param(0, C_OUT_HBLANK) + 2 * channel_param(0, C_LINE_PIXELS)) * vout_period
              + params[P_STATUS_READ_NS] + 2000.0);
    if (reference_valid[0] == 0 || reference_valid[1] == 0)
      fail("R9", "a channel did not show a valid field after the output reset");
    for (int c = 0; c < 2; c++) begin
      lines = 0;
      for (int l = 0; l < channel_param(c, C_OUT_LINES); l++)
        if (store.write_time(channel_param(c, C_MO_BASE) + l * 512) >= sink_start(c, tall_field[c]))
          lines++;
      if (!field_valid[c].exists(tall_field[c]) || !field_valid[c][tall_field[c]])
        fail("R2", $sformatf("channel %0d output field %0d of %0d lines has no valid set", c, tall_field[c],
                             channel_param(c, C_OUT_LINES)));
      else if (lines != channel_param(c, C_OUT_LINES))
        fail("R2", $sformatf("channel %0d output field %0d wrote %0d of its %0d motion lines", c, tall_field[c], lines,
                             channel_param(c, C_OUT_LINES)));
      else
        note("R2", $sformatf("channel %0d output field %0d wrote all %0d motion lines", c, tall_field[c], lines));
    end

    // the next field of channel 1 reads the motion of every line of the tall one, the last two included
    lines = reference_motion_lines[1];
    deadline = $realtime + 2 * line_time(1) * (channel_param(1, C_OUT_VBLANK1) + channel_param(1, C_OUT_LINES));
    wait_for_field(1, tall_field[1] + 2);
    wait_until($realtime + 1000.0);
    lines = reference_motion_lines[1] - lines;
    if (lines != channel_param(1, C_OUT_LINES))
      fail("R2", $sformatf("channel 1 output field %0d had %0d of its %0d motion lines compared", tall_field[1] + 1,
                           lines, channel_param(1, C_OUT_LINES)));
    else
      note("R2", $sformatf("channel 1 output field %0d: all %0d motion lines as predicted from the whole field before",
                           tall_field[1] + 1, lines));
    report_channel(1);
  endtask

  function automatic realtime line_time(int c);
    return (8 + channel_param(c, C_OUT_HBLANK) + 2 * channel_param(c, C_LINE_PIXELS)) * vout_period;
  endfunction

  // window moves of both parities for an output line, parity 1 in bits 3:2
  function automatic int window_moves(int c, bit f, int line);
    int step;
    int q;
    int moves;

    if (line == 0)
      return 0;
    step = channel_param(c, 3);
    q = f ^ channel_param(c, C_FIELD_ORDER) >> 1 & 1;
    moves = 0;
    for (int p = 0; p < 2; p++)
      moves |= (reference0.floor_divide((2 * line + q) * step - p * 4096, 8192)
                - reference0.floor_divide((2 * line - 2 + q) * step - p * 4096, 8192)) << (2 * p);
    return moves;
  endfunction

  // reset the outputs at the SAV of a line whose successor moves its windows differently, because core
  // then drops a pending line with fill data in the rings, and that data must leave with the line's own moves;
  // the outputs take the tall raster while they are held
  task automatic reset_vout_at_move_change(int c);
    int line;
    bit f;

    forever begin
      @(negedge vout_clk);
      line = c == 0 ? sink0.active_line : sink1.active_line;
      f = c == 0 ? sink0.field_f : sink1.field_f;
      if ((c == 0 ? sink0.in_active && !sink0.line_v : sink1.in_active && !sink1.line_v)
          && line + 1 < channel_param(c, C_OUT_LINES) && window_moves(c, f, line + 1) != 0
          && window_moves(c, f, line + 1) != window_moves(c, f, line))
        break;
    end
    #(3.7);
    vout_rst_n = 0;
    perturbed_at = '{$realtime, $realtime};
    note("R9", $sformatf("output reset in line %0d of output field %0d of channel %0d, window moves %h then %h", line,
                         sink_field(c), c, window_moves(c, f, line), window_moves(c, f, line + 1)));
    program_tall_raster();
    note("R2", $sformatf("outputs set to %0d and %0d lines of %0d samples in the output reset",
                         channel_param(0, C_OUT_LINES), channel_param(1, C_OUT_LINES),
                         8 + channel_param(0, C_OUT_HBLANK) + 2 * channel_param(0, C_LINE_PIXELS)));
    vout_rst_n = 1;
  endtask

  task automatic run_reset_vin();
    logic [31:0] value;
    logic [1:0] response;

    load_all = 1;
    run_case("parity_substitution", "R9");
    fork
      begin
        while (!(source1.field == channel_param(1, C_ERROR_FIELD) && source1.line == 6 && source1.in_active))
          @(negedge vin1_clk);
        #(5.1);
        vin1_rst_n = 0;
        leave_case(1, 0);
        note("R9", "input 1 reset in the active part of line 6 of its errored field");
        #(160.0);
        vin1_rst_n = 1;
        host.read(PROT_COUNT + 12'h4, value, response, 1);
        expect_response(response, OKAY, "register read at the end of the input 1 reset", "R9");
      end
      begin
        while (!(source0.field == channel_param(0, C_ERROR_FIELD) && source0.line == 7 && source0.in_active))
          @(negedge vin0_clk);
        #(9.4);
        vin0_rst_n = 0;
        leave_case(0, 0);
        note("R9", "input 0 reset in the active part of line 7 of its errored field");
        #(160.0);
        vin0_rst_n = 1;
        host.read(PROT_COUNT, value, response, 1);
        expect_response(response, OKAY, "register read at the end of the input 0 reset", "R9");
      end
    join

    // the first field set chosen after the end of the reset input field of channel 0; LINE_ERROR is
    // skipped, because an input reset ends its field before the line count is judged
    wait_until(zero + 697_000.0);
    check_final_counts(32'hfffff3ff);
    report_channel(0);
    report_channel(1);
  endtask

  task automatic run_disable();
    logic [31:0] value;

    continue_input();
    load_all = 1;
    run_case("bars_moving", "R3");
    wait_until(zero + 462_000.0);
    while (!sink0.in_active)
      @(negedge vout_clk);
    disable_channel0();
    note("R3", $sformatf("channel 0 disabled in line %0d of output field %0d", sink0.active_line, sink0.field));
    host.read_ok(UNDERFLOW_COUNT, value);
    wait_until(zero + 528_000.0);
    host.expect_value(UNDERFLOW_COUNT, 32'hffff, value, "R3");
    enable_channel0();
    note("R3", "channel 0 enabled again");
    wait_until(zero + 559_000.0);
    host.expect_value(UNDERFLOW_COUNT + 12'h4, 32'hffff, 0, "R3");
    report_channel(0);
    report_channel(1);
  endtask

  task automatic run_reset_cfg();
    logic [31:0] value;
    logic [1:0] response;
    realtime offsets [4] = '{-0.2, 0.2, -0.2, 2.5};
    bit cfg_edges [4] = '{1, 1, 0, 0};
    int lines;
    int lines_due [2];
    int lines_equal [2] = '{-1, -1};
    logic [31:0] staged [8];
    int commands;
    int equal_before;
    int raster_errors;

    continue_input();
    load_all = 1;
    run_case("bars_moving", "R8");

    // every set is loaded first, because the channels run on through the resets and may use any of them after
    wait_sets_loaded(380_000.0);
    wait_until(zero + 380_000.0);

    // recommit a set with its own taps, so that only a torn commit can change it
    recommitted_set = sink0.line_record[channel_param(0, C_OUT_LINES) * 5][6:0];
    for (int w = 0; w < 8; w++)
      host.write_ok(COEF_STAGE + 12'(4 * w), coef_luma[8 * recommitted_set + w]);

    for (int r = 0; r < 4; r++) begin
      if (r == 0) begin
        fork
          host.write(COEF_COMMIT, recommitted_set, response);
        join_none
        #(50.0);
      end

      // S3: one register commit since the last cfg reset leaves the toggle and core's copy at 1
      if (r == 2) begin
        for (int c = 0; c < 2; c++)
          program_channel(c);
        host.write_ok(COMMIT, 32'h3);
        commands = host.commands;
        for (int w = 0; w < 8; w++)
          host.read_ok(COEF_STAGE + 12'(4 * w), staged[w]);
        equal_before = sink_lines_equal(0) + sink_lines_equal(1);
        raster_errors = sink0.structure_errors + sink1.structure_errors;
      end
      at_core_phase(offsets[r], cfg_edges[r]);
      cfg_rst_n = 0;

      // the channels run on, so the field in progress is compared to its last line
      if (r == 0) begin
        for (int c = 0; c < 2; c++) begin
          automatic int channel = c;
          automatic int field = sink_field(c);
          automatic int equal = sink_lines_equal(c);

          lines_due[c] = channel_param(c, C_OUT_LINES) - (c == 0 ? sink0.active_line : sink1.active_line);
          fork
            begin
              while (sink_field(channel) == field)
                @(negedge vout_clk);
              lines_equal[channel] = sink_lines_equal(channel) - equal;
            end
          join_none
        end
        leave_case(0, 0);
        leave_case(1, 0);
        note("R8", $sformatf("cfg reset during the commit of luma set %0d", recommitted_set));
      end
      #(97.1);
      cfg_rst_n = 1;
      host.read(ID, value, response, 1);
      if (response != OKAY || value != 32'h41534301)
        fail("R8", $sformatf("ID read in the first cycle after cfg reset %0d gave %h, response %0d", r, value,
                             response));
      check_reset_values(0, params[P_CTRL]);
      if (r == 2) begin
        if (commands % 2 == 0)
          fail("S3", $sformatf("%0d commands before cfg reset %0d, not an odd number", commands, r));
        for (int w = 0; w < 8; w++)
          host.expect_value(COEF_STAGE + 12'(4 * w), 32'hffffffff, staged[w], "S3");
        note("S3", $sformatf("cfg reset after %0d register commit since the last one, staging register unchanged",
                             commands));
      end
      #(317.3);
    end

    // restore
    for (int c = 0; c < 2; c++)
      program_channel(c);
    host.write_ok(COMMIT, 32'h1);
    host.write_ok(COMMIT, 32'h2);
    host.write_ok(IRQ_ENABLE, 32'hfff);
    host.expect_value(CTRL, 32'hffffffff, params[P_CTRL], "R8");
    host.write_ok(CTRL, params[P_CTRL]);
    note("R8", "registers restored after four cfg resets");
    run_until(zero + 523_000.0);
    if (sink0.structure_errors + sink1.structure_errors != raster_errors)
      fail("S3", "the output raster changed after the cfg reset that followed a register commit");
    else
      note("S3", $sformatf("raster and bases unchanged after that cfg reset, %0d lines shown as predicted since",
                           sink_lines_equal(0) + sink_lines_equal(1) - equal_before));

    for (int c = 0; c < 2; c++)
      if (lines_equal[c] < 0)
        fail("R8", $sformatf("channel %0d never ended the output field in progress at the first cfg reset", c));
      else if (lines_equal[c] != lines_due[c])
        fail("R8", $sformatf("channel %0d showed %0d of the %0d lines due after the first cfg reset as expected", c,
                             lines_equal[c], lines_due[c]));
      else
        note("R8", $sformatf("channel %0d showed all %0d lines due after the first cfg reset as expected", c,
                             lines_due[c]));

    // channels that ran on have a valid set in every field
    for (int c = 0; c < 2; c++)
      if (reference_fields[c] == 0 || reference_valid[c] != reference_fields[c])
        fail("R8", $sformatf("channel %0d sent %0d of %0d fields after the cfg resets without a valid set", c,
                             reference_fields[c] - reference_valid[c], reference_fields[c]));
    lines = 0;
    for (int c = 0; c < 2; c++)
      foreach (recommitted_lines[c][k])
        if (k < sink_field(c))
          lines += recommitted_lines[c][k];
    if (lines == 0)
      fail("R8", $sformatf("no line shown after the cfg resets used luma set %0d", recommitted_set));
    else
      note("R8", $sformatf("%0d lines shown after the cfg resets used luma set %0d", lines, recommitted_set));
  endtask

  // lines shown in full from the given one to the end of the next field, unchecked ones aside
  function automatic int lines_in_place(int c, int k, int l, output int wrong);
    int lines;
    int count;

    lines = channel_param(c, C_OUT_LINES);
    count = 0;
    wrong = 0;
    for (int j = k; j <= k + 1; j++)
      for (int i = j == k ? l : 0; i < lines; i++)
        if (sink_shown(c, j, i) == 2 * channel_param(c, C_LINE_PIXELS))
          count++;
        else if (sink_shown(c, j, i) != -2)
          wrong++;
    return count;
  endfunction

  task automatic run_stalls();
    logic [31:0] value;
    logic [31:0] status;
    int underflows;
    int expected;
    int lost;
    int field;
    int line;
    int shown;
    int next_shown;
    int in_place;
    int wrong;

    continue_input();
    load_all = 1;
    run_case("bars_moving", "R9");

    // S2: a read stall inside the last fill burst of a line of channel 1 empties its output, and it ends
    // with that line. Core drops the rest of the cut line, so the next line is either lost or in place.
    wait_until(zero + 365_000.0);
    underflow_allowed = '{1000, 1000};
    sink0.allow_blank_lines = 1;
    sink0.allow_partial_lines = 1;
    sink1.allow_blank_lines = 1;
    sink1.allow_partial_lines = 1;
    lost = sink1.lines_blank + sink1.lines_partial;
    while (!(sink1.field == channel_param(1, C_FIRST_VALID) && sink1.in_active && sink1.active_line >= 1
             && sink1.active_line < channel_param(1, C_OUT_LINES) - 4))
      @(negedge vout_clk);
    store.burst_stall_region = 1;
    store.burst_stall_beat = 4;
    store.burst_stall_length = 60_000.0;
    store.burst_stall_trial = 1;
    store.burst_stall_armed = 1;
    while (sink1.lines_blank + sink1.lines_partial == lost)
      @(posedge vout_clk);
    store.burst_stall_trial = 0;
    store.burst_stall_armed = 0;
    field = sink1.field;
    line = sink1.active_line - 1;
    shown = sink_shown(1, field, line);
    store.r_stall_until = $realtime;
    note("R9", $sformatf("RVALID held low for %0.1f us from inside a fill burst",
                         (store.r_stall_until - store.r_stall_from) / 1000.0));

    // a stall this long may make core skip lines, which the case does not model
    leave_case(0, 1);
    if (line + 2 >= channel_param(1, C_OUT_LINES))
      fail("S2", $sformatf("the read stall first cut line %0d of output field %0d, too late in the field", line, field));
    wait_until(store.r_stall_until + 30_000.0);
    expected = sink0.lines_blank + sink0.lines_partial + sink1.lines_blank + sink1.lines_partial;
    host.read_ok(UNDERFLOW_COUNT, value);
    underflows = value[15:0];
    host.read_ok(UNDERFLOW_COUNT + 12'h4, value);
    underflows += value[15:0];
    if (underflows != expected || expected == 0)
      fail("R9", $sformatf("%0d underflow events counted for %0d lines cut short or blank", underflows, expected));
    else
      note("R9", $sformatf("%0d lines lost to the read stall, each counted once", expected));

    // write stall until both inputs overflow; it ends before the next output field starts, because motion
    // writes held past a field start reach the field store after the bench has taken its motion snapshot
    wait_until(zero + 530_000.0);
    while (!(source0.in_active && source1.in_active))
      @(negedge vin0_clk);
    mark_incomplete(0, source0.field);
    mark_incomplete(1, source1.field);
    leave_case(1, 1);
    store.w_stall_from = $realtime;
    store.w_stall_until = $realtime + 30_000.0;
    note("R9", $sformatf("WREADY held low for 30 us in input fields %0d and %0d", source0.field, source1.field));
    wait_until($realtime + 40_000.0);
    host.read_ok(IRQ_STATUS, status);
    if (status[9:8] != 2'b11)
      fail("R9", $sformatf("IRQ_STATUS %h after the write stall lacks OVERFLOW", status));

    run_until(zero + 636_000.0);
    host.read_ok(IRQ_STATUS, status);
    if (status[1:0] != 2'b11)
      fail("R9", $sformatf("IRQ_STATUS %h lacks INCOMPLETE for the fields cut by the write stall", status));

    // S2 result, the next field included
    in_place = lines_in_place(1, field, line + 2, wrong);
    next_shown = sink_shown(1, field, line + 1);
    if (next_shown != 0 && next_shown != 2 * channel_param(1, C_LINE_PIXELS) || wrong != 0)
      fail("S2", $sformatf("after line %0d of output field %0d was cut at sample %0d, line %0d shows %0d samples and %0d later lines are out of place",
                           line, field, shown, line + 1, next_shown, wrong));
    else
      note("S2", $sformatf("output 1 ran dry after %0d samples of line %0d, line %0d shows %0d samples, and the %0d lines shown since are in place",
                           shown < 0 ? 0 : shown, line, line + 1, next_shown, in_place));
    reset_cfg_with_vout_held();
  endtask

  // the output clock stands through this cfg reset, so that only the asynchronous reset can clear the
  // underflow toggles before cfg samples them again
  task automatic reset_cfg_with_vout_held();
    logic [31:0] counts [2];

    // the reset shows nothing unless a toggle is set, so short read stalls add underflows until a count is odd
    for (int c = 0; c < 2; c++)
      host.read_ok(UNDERFLOW_COUNT + 12'(4 * c), counts[c]);
    for (int k = 0; k < 4 && counts[0][0] == 0 && counts[1][0] == 0; k++) begin
      store.r_stall_from = $realtime;
      store.r_stall_until = $realtime + 10_000.0;
      wait_until(store.r_stall_until + 20_000.0);
      for (int c = 0; c < 2; c++)
        host.read_ok(UNDERFLOW_COUNT + 12'(4 * c), counts[c]);
    end
    if (counts[0][0] == 0 && counts[1][0] == 0)
      fail("R8", "no underflow toggle is set before the cfg reset with the output clock held");
    host.acquire();
    @(negedge vout_clk);
    vout_clock_held = 1;
    #(3.0);
    cfg_rst_n = 0;
    #(61.3);
    cfg_rst_n = 1;
    #(120.0);
    vout_clock_held = 0;
    host.release_port();
    wait_until($realtime + 300.0);
    for (int c = 0; c < 2; c++)
      host.expect_value(UNDERFLOW_COUNT + 12'(4 * c), 32'hffff, 0, "R8");
    host.expect_value(IRQ_STATUS, 32'hc, 0, "R8");
    host.write_ok(IRQ_ENABLE, 32'hfff);
    note("R8", $sformatf("cfg reset with the output clock held after %0d and %0d underflows", counts[0][15:0],
                         counts[1][15:0]));
  endtask

  task automatic run_errors();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] address;
    int field;
    int shown;
    int lines;
    int wrong;

    continue_input();
    load_all = 1;
    run_case("parity_substitution", "R9");

    // single SLVERR read beat
    wait_until(zero + 547_000.0);
    store.read_error_beat = store.r_beats + 37;
    while (!store.error_seen)
      @(negedge core_clk);
    address = store.first_error_address;
    wait_until($realtime + 2000.0);
    host.read_ok(IRQ_STATUS, status);
    if (!status[4])
      fail("R8", $sformatf("IRQ_STATUS %h misses FS_READ_ERROR after a single SLVERR beat", status));
    host.expect_value(FS_ERR_ADDR, 32'hffffffff, address, "R8");
    if (!csr_irq)
      fail("R8", "csr_irq low with IRQ_STATUS and IRQ_ENABLE set");
    host.write_ok(IRQ_STATUS, 32'h30);
    host.expect_value(IRQ_STATUS, 32'h30, 0, "R8");

    // write burst with SLVERR
    store.error_seen = 0;
    store.write_error_burst = store.aw_bursts + 3;
    while (!store.error_seen)
      @(negedge core_clk);
    address = store.first_error_address;
    if (store.region(address) inside {0, 1}) begin
      mark_incomplete(store.region(address), source_field_now(store.region(address)));
      leave_case(store.region(address), 0);
    end
    wait_until($realtime + 2000.0);
    host.read_ok(IRQ_STATUS, status);
    if (!status[5])
      fail("R9", $sformatf("IRQ_STATUS %h misses FS_WRITE_ERROR", status));
    host.expect_value(FS_ERR_ADDR, 32'hffffffff, address, "R9");

    // read burst with SLVERR
    host.write_ok(IRQ_STATUS, 32'h30);
    store.error_seen = 0;
    store.read_error_burst = store.ar_bursts + 4;
    while (!store.error_seen)
      @(negedge core_clk);
    address = store.first_error_address;
    wait_until($realtime + 2000.0);
    host.read_ok(IRQ_STATUS, status);
    if (!status[4])
      fail("R8", $sformatf("IRQ_STATUS %h misses FS_READ_ERROR after a read burst with SLVERR", status));
    host.expect_value(FS_ERR_ADDR, 32'hffffffff, address, "R8");

    // wrong line length, lost input
    source1.length_error_field = source1.field + 1;
    source1.length_error_line = 2;
    source1.length_error_pixels = channel_param(1, C_LINE_PIXELS) - 6;
    mark_incomplete(1, source1.field + 1);
    // the lost samples run on in the open line past 1023 pairs, where the port's pair count stops
    source1.lost_field = source1.field + 2;
    source1.lost_after_line = 3;
    source1.lost_samples = 2100;
    mark_incomplete(1, source1.field + 2);
    while (source1.field != source1.length_error_field)
      @(negedge vin1_clk);
    leave_case(1, 1);

    // S4: writes after a commit wait for their own commit, so the raster, the slots and the vertical step
    // stay as committed at the next field start
    field = sink_field(1);
    host.write_ok(COMMIT, 32'h2);
    host.write_ok(channel_register(1, OUT_LINES), channel_param(1, C_OUT_LINES) - 2);
    host.write_ok(channel_register(1, FS_BASE), channel_param(1, C_FS_BASE) + 32'h0100_0000);
    host.write_ok(channel_register(1, VSTEP), 32'h1000);
    if (sink_field(1) != field)
      fail("bench", "channel 1 started a field before the uncommitted writes");
    wait_for_field(1, field + 1);
    wait_until($realtime + params[P_STATUS_READ_NS] + 1000.0);
    host.write_ok(channel_register(1, OUT_LINES), channel_param(1, C_OUT_LINES));
    host.write_ok(channel_register(1, FS_BASE), channel_param(1, C_FS_BASE));
    vstep_new[1] = 32'h1000;
    vstep_from[1] = field + 2;
    host.write_ok(COMMIT, 32'h2);
    note("S4", $sformatf("OUT_LINES, FS_BASE and VSTEP of channel 1 written after a commit in output field %0d, VSTEP committed in field %0d",
                         field, field + 1));
    while (source1.field != source1.lost_field + 1)
      @(negedge vin1_clk);
    host.read_ok(IRQ_STATUS, status);
    if (!status[11] || !status[1])
      fail("R9", $sformatf("IRQ_STATUS %h misses LINE_ERROR or INCOMPLETE of channel 1", status));

    // underflow and recovery
    sink0.allow_blank_lines = 1;
    sink0.allow_partial_lines = 1;
    sink1.allow_blank_lines = 1;
    sink1.allow_partial_lines = 1;
    underflow_allowed = '{1000, 1000};
    while (!sink0.in_active)
      @(negedge vout_clk);
    store.r_stall_from = $realtime;
    store.r_stall_until = $realtime + 25_000.0;

    // the first field with a substitute for lost input field 4 of channel 0
    run_until(zero + 820_000.0);
    host.read_ok(IRQ_STATUS, status);
    if (status[3:2] == 0)
      fail("R9", $sformatf("IRQ_STATUS %h shows no underflow after the read stall", status));
    note("R8", $sformatf("%0d error responses given since the last core reset", store.error_responses));
    for (int c = 0; c < 2; c++)
      host.expect_value(PROT_COUNT + 12'(4 * c), 32'hffff, channel_param(c, C_PROT_COUNT), "R9");

    // S1: the case's own field sets, which keep the parity order after a lost field
    if (substituted[0] + substituted[1] == 0)
      fail("S1", "no output field compared with the case used a substitute for a lost input field");
    for (int c = 0; c < 2; c++)
      if (substituted[c] != 0)
        note("S1", $sformatf("channel %0d: %0d output fields with a same-parity substitute for a lost input field, %0d with a wrong status",
                             c, substituted[c], substituted_wrong[c]));

    // S4 result: the field after the uncommitted writes, then the committed step
    for (int k = field + 1; k <= field + 2; k++) begin
      shown = 0;
      lines = 0;
      wrong = 0;
      for (int l = 0; l < channel_param(1, C_OUT_LINES); l++)
        if (sink_shown(1, k, l) != -2) begin
          lines++;
          if (sink_shown(1, k, l) == 2 * channel_param(1, C_LINE_PIXELS))
            shown++;
          if (sink_shown(1, k, l) == -1)
            wrong++;
        end
      if (!field_valid[1].exists(k) || !field_valid[1][k] || shown == 0)
        fail("S4", $sformatf("channel 1 output field %0d shows no interpolated line to judge the %s values by", k,
                             k == field + 1 ? "committed" : "newly committed"));
      else if (wrong != 0)
        fail("S4", $sformatf("%0d lines of channel 1 output field %0d differ from the %s values", wrong, k,
                             k == field + 1 ? "committed" : "newly committed"));
      else
        note("S4", $sformatf("channel 1 output field %0d: %0d of %0d lines as predicted with VSTEP %h", k, shown, lines,
                             k == field + 1 ? channel_param(1, C_VSTEP) : vstep_new[1]));
    end
  endtask

  // W stalls shorter than the limit, each from just after the first burst of a line of one channel
  // is taken, while both inputs are in an active line clear of their field ends
  function automatic bit inside_fields(int margin);
    return source0.line >= 1 && source0.line < channel_param(0, C_IN_LINES) - margin
           && source1.line >= 1 && source1.line < channel_param(1, C_IN_LINES) - margin;
  endfunction

  task automatic stall_writes_in_line();
    logic [31:0] status;
    realtime length;

    length = 2700.0;
    for (int c = 0; c < 2; c++) begin
      wait_until(zero + 300_000.0 + 200_000.0 * c);
      forever begin
        @(posedge core_clk);
        if (fs_awvalid && fs_awready && fs_awlen == 8'd3 && store.region(fs_awaddr) == c && fs_awaddr[10:6] == 5'd0
            && inside_fields(3))
          break;
      end
      store.w_stall_from = $realtime + 1.0;
      store.w_stall_until = store.w_stall_from + length;
      note("R9", $sformatf("WREADY held low for %0.2f us from the first burst of input line %0d of channel %0d",
                           length / 1000.0, c == 0 ? source0.line : source1.line, c));
      wait_until(store.w_stall_until + 20_000.0);
      host.read_ok(IRQ_STATUS, status);
      if (status[9:8] != 2'b00 || status[1:0] != 2'b00)
        fail("R9", $sformatf("IRQ_STATUS %h shows OVERFLOW or INCOMPLETE after a WREADY stall of %0.2f us", status,
                             length / 1000.0));
    end
  endtask

  // a line one sample long on channel 0 and one sample short on channel 1, in the same field period
  task automatic odd_line_lengths();
    logic [31:0] status;
    int field [2];

    host.write_ok(IRQ_STATUS, 32'hfff);
    field[0] = source0.field + 1;
    field[1] = source1.field + 1;
    source0.length_error_field = field[0];
    source0.length_error_line = 2;
    source0.length_error_pixels = channel_param(0, C_LINE_PIXELS);
    source0.length_error_extra = 1;
    source1.length_error_field = field[1];
    source1.length_error_line = 3;
    source1.length_error_pixels = channel_param(1, C_LINE_PIXELS);
    source1.length_error_extra = -1;
    for (int c = 0; c < 2; c++) begin
      mark_incomplete(c, field[c]);
      if (perturbed_at[c] > 1.0e11)
        leave_case(c, 1);
    end
    while (source0.field <= field[0] || source1.field <= field[1])
      @(negedge core_clk);
    wait_until($realtime + 20_000.0);
    host.read_ok(IRQ_STATUS, status);
    if (status[11:10] != 2'b11 || status[1:0] != 2'b11)
      fail("R9", $sformatf("IRQ_STATUS %h misses LINE_ERROR or INCOMPLETE after lines of %0d and %0d samples", status,
                           2 * channel_param(0, C_LINE_PIXELS) + 1, 2 * channel_param(1, C_LINE_PIXELS) - 1));
    else
      note("R9", $sformatf("lines of %0d and %0d samples in input fields %0d and %0d flagged, IRQ_STATUS %h",
                           2 * channel_param(0, C_LINE_PIXELS) + 1, 2 * channel_param(1, C_LINE_PIXELS) - 1,
                           field[0], field[1], status));
    run_until($realtime + 150_000.0);
  endtask

  // a read stall from an output field start of channel 1 until after its first active line, so that line 0
  // comes late; the two fields after the one with the stall end must show every line in place
  task automatic stall_field_start();
    realtime stall;
    int first [2];
    int in_place;
    int wrong;

    wait_for_field(1, sink_field(1) + 1);
    stall = (channel_param(1, C_OUT_VBLANK0) + 2) * line_time(1);
    underflow_allowed = '{1000, 1000};
    for (int c = 0; c < 2; c++)
      if (perturbed_at[c] > 1.0e11)
        leave_case(c, 1);
    store.r_stall_from = $realtime;
    store.r_stall_until = $realtime + stall;
    note("R9", $sformatf("RVALID held low for %0.1f us from the start of output field %0d of channel 1", stall / 1000.0,
                         sink_field(1)));
    wait_until(store.r_stall_until + 1000.0);
    for (int c = 0; c < 2; c++)
      first[c] = sink_field(c) + 1;
    wait_for_field(0, first[0] + 2);
    wait_for_field(1, first[1] + 2);
    wait_until($realtime + 1000.0);
    for (int c = 0; c < 2; c++) begin
      in_place = lines_in_place(c, first[c], 0, wrong);
      if (in_place != 2 * channel_param(c, C_OUT_LINES))
        fail("R9", $sformatf("channel %0d output fields %0d and %0d show %0d of their %0d lines in place and %0d wrong after the read stall",
                             c, first[c], first[c] + 1, in_place, 2 * channel_param(c, C_OUT_LINES), wrong));
      else
        note("R9", $sformatf("channel %0d output fields %0d and %0d show all %0d lines in place after the read stall", c,
                             first[c], first[c] + 1, in_place));
    end
    report_channel(0);
    report_channel(1);
  endtask

  // start of the latest output line of channel 0, blanking lines included
  bit            output_line_open;
  realtime       output_line_from;

  always @(posedge vout_clk) begin
    if (sink0.in_active && !output_line_open)
      output_line_from = $realtime;
    output_line_open = sink0.in_active;
  end

  function automatic int phase_of(realtime since, realtime period);
    int phase;

    phase = 0;
    for (int k = 1; k <= 7; k++)
      if (8.0 * since >= k * period)
        phase++;
    return phase;
  endfunction

  // the set must be the newest complete fields at the output field start, with the phase of that moment. A
  // field that ended within 1 us of the start may be F0 only with phase 0.
  task automatic judge_late_set(int c, int k);
    logic [31:0] fields;
    logic [31:0] phase;
    realtime start;
    realtime since;
    string order;
    int first;
    int newest;
    int f0;
    int low;
    int high;
    bit wrong;

    host.read_ok(channel_register(c, FIELD_STATUS), fields);
    host.read_ok(channel_register(c, PHASE_STATUS), phase);
    start = sink_start(c, k);
    first = first_source_field(c);
    newest = -1;
    for (int n = 0; n < 1000 && source_end(c, n) >= 0; n++)
      if (source_end(c, n) < start - 1000.0)
        newest = n;
    f0 = first + fields[7:0];
    since = start - source_end(c, f0);
    low = 0;
    high = 0;
    wrong = !phase[4];
    for (int i = 1; i < 4; i++)
      if (fields[8 * i +: 8] != 8'(fields[7:0] - i))
        wrong = 1;
    if (f0 == newest) begin
      low = phase_of(since - 1000.0, source_end(c, f0) - source_end(c, f0 - 1));
      high = phase_of(since + 1000.0, source_end(c, f0) - source_end(c, f0 - 1));
    end else if (f0 != newest + 1 || source_end(c, f0) < 0 || since < -1000.0) begin
      wrong = 1;
    end
    if (since < 0)
      order = "after";
    else
      order = "before";
    if (wrong || phase[2:0] < low || phase[2:0] > high)
      fail("R9", $sformatf("channel %0d output field %0d: FIELD_STATUS %h, phase %0d, set valid %0d; F0 is input field %0d, which ended %0.2f us %s the field start, where field %0d is the newest one ended by then and the phase is %0d to %0d",
                           c, k, fields, phase[2:0], phase[4], f0, (since < 0 ? -since : since) / 1000.0, order,
                           newest, low, high));
    else
      note("R9", $sformatf("channel %0d output field %0d: F0 is input field %0d, ended %0.2f us before the field start, phase %0d",
                           c, k, f0, since / 1000.0, phase[2:0]));
  endtask

  // a short output reset in an output active line, released 1 to 2 us before an input field of channel 0
  // ends, so that core stamps the next output field start while it still drains the abandoned field and
  // the input field ends before core looks at the slots
  task automatic late_field_end();
    realtime in_line;
    realtime out_line;
    realtime active;
    realtime field_end;
    realtime release_at;
    realtime reset_at;
    realtime offset;
    int field;
    int line;
    int output_field [2];

    in_line = (8 + channel_param(0, C_IN_HBLANK) + 2 * channel_param(0, C_LINE_PIXELS)) * vin_period;
    out_line = line_time(0);
    active = 2 * channel_param(0, C_LINE_PIXELS) * vout_period;
    field = -1;
    for (int attempt = 0; attempt < 4 && field < 0; attempt++) begin
      while (!(source0.line == channel_param(0, C_IN_LINES) - 2 && source0.in_active))
        @(negedge vin0_clk);
      field_end = $realtime + in_line + (2 * channel_param(0, C_LINE_PIXELS) + 4) * vin_period;

      // a release whose reset starts 150 ns before it in an output active line, else a longer reset from
      // the end of the active line before
      reset_at = -1.0;
      for (release_at = field_end - 2000.0; release_at <= field_end - 1000.0 && reset_at < 0;
           release_at += 50.0) begin
        offset = release_at - 150.0 - output_line_from;
        offset -= out_line * $floor(offset / out_line);
        if (offset > 100.0 && offset < active - 100.0)
          reset_at = release_at - 150.0;
      end
      if (reset_at < 0) begin
        release_at = field_end - 1500.0;
        offset = release_at - 150.0 - output_line_from;
        offset -= out_line * $floor(offset / out_line);
        reset_at = offset <= 100.0 ? release_at - 150.0 - offset - out_line + active - 100.0
                                   : release_at - 150.0 - offset + active - 100.0;
      end else begin
        release_at -= 50.0;
      end
      wait_until(reset_at);
      if (!sink0.in_active || sink0.line_v) begin
        while (source0.line >= channel_param(0, C_IN_LINES) - 2)
          @(negedge vin0_clk);
        continue;
      end
      field = source0.field;
      line = sink0.active_line;
      for (int c = 0; c < 2; c++)
        output_field[c] = sink_field(c) + 1;
      vout_rst_n = 0;
      perturbed_at = '{$realtime, $realtime};
      wait_until(release_at);
      vout_rst_n = 1;
    end
    if (field < 0) begin
      fail("R9", "no output active line came 1 to 2 us before the end of four input fields of channel 0");
      return;
    end

    // core has chosen the sets well before this, even while it drains the abandoned field
    wait_for_field(0, output_field[0]);
    wait_for_field(1, output_field[1]);
    wait_until(release_at + 30_000.0);
    note("R9", $sformatf("output reset for %0.0f ns in line %0d of output field %0d, released %0.2f us before input field %0d of channel 0 ended",
                         release_at - reset_at, line, output_field[0] - 1, (source_end(0, field) - release_at) / 1000.0,
                         field));
    if (source_end(0, field) <= sink_start(0, output_field[0]))
      fail("R9", $sformatf("input field %0d of channel 0 ended %0.2f us before the output field start", field,
                           (sink_start(0, output_field[0]) - source_end(0, field)) / 1000.0));
    for (int c = 0; c < 2; c++)
      judge_late_set(c, output_field[c]);
  endtask

  // input field slots, from the first write burst of each field
  bit            slots_watched;
  int            slot_taken [2][$];
  realtime       slot_time [2][$];

  function automatic void note_slot(int c, int slot);
    if (slot_taken[c].size() == 0 || slot_taken[c][$] != slot) begin
      slot_taken[c].push_back(slot);
      slot_time[c].push_back($realtime);
    end
  endfunction

  always @(posedge core_clk)
    if (slots_watched && fs_awvalid && fs_awready && store.region(fs_awaddr) inside {0, 1})
      note_slot(store.region(fs_awaddr), fs_awaddr[22:20]);

  // after an enable, every input field of parity 1 of channel 0 is made incomplete except the first one stored
  // after a stored field of parity 0, so that the sets find three fields at most and are invalid. Such a set
  // protects no slot, so each field goes to the slot after the last one, also when a slot of that set comes round.
  task automatic incomplete_parity();
    realtime enabled;
    realtime start;
    int spared;
    int needed;
    int field;
    int set;
    int judged;

    disable_channel0();
    wait_until($realtime + 30_000.0);
    enable_channel0();
    enabled = $realtime;
    deadline = $realtime + 1_500_000.0;
    slot_taken[0].delete();
    slot_time[0].delete();
    slots_watched = 1;
    spared = -1;
    needed = 10;
    for (int n = source0.field + 1; slot_taken[0].size() < needed && $realtime < enabled + 1_300_000.0; n++) begin
      while (source0.field < n)
        @(negedge vin0_clk);
      if (!source_parity(0, n))
        continue;

      // the field before it is F2 of the sets, and its slot comes round eight fields after it
      if (spared < 0 && slot_taken[0].size() > 0) begin
        spared = n;
        needed = 8 + slot_taken[0].size();
        continue;
      end
      mark_incomplete(0, n);
      source0.prot_error_field = n;
      source0.prot_error_line = 4;
    end
    slots_watched = 0;
    note("R9", $sformatf("channel 0 enabled with its input fields of parity 1 made incomplete by protection errors, all but field %0d",
                         spared));

    judged = 0;
    for (int i = 0; i < slot_taken[0].size(); i++) begin
      field = -1;
      for (int n = 0; n < 1000 && source_start(0, n) >= 0; n++)
        if (source_start(0, n) < slot_time[0][i])
          field = n;
      start = source_start(0, field);
      set = -1;
      for (int k = 0; k <= sink_field(0); k++)
        if (sink_start(0, k) < start)
          set = k;
      // a slot taken close to an output field start may meet the scan
      if (i == 0 || start - sink_start(0, set) < 3000.0 || output_start_after(0, start) - start < 1000.0
          || !field_valid[0].exists(set) || field_valid[0][set])
        continue;
      judged++;
      if (slot_taken[0][i] != (slot_taken[0][i - 1] + 1) % 8)
        fail("R9", $sformatf("channel 0 input field %0d went to slot %0d after slot %0d, while the set of output field %0d was invalid",
                             field, slot_taken[0][i], slot_taken[0][i - 1], set));
    end
    if (slot_taken[0].size() < needed || judged < 6)
      fail("R9", $sformatf("channel 0 stored %0d input fields after the enable, %0d of them judged against an invalid set",
                           slot_taken[0].size(), judged));
    else
      note("R9", $sformatf("channel 0 stored %0d input fields after the enable in slots %0d to %0d, then %0d, %0d judged against an invalid set",
                           slot_taken[0].size(), slot_taken[0][0], slot_taken[0][7], slot_taken[0][needed - 1], judged));
    report_channel(0);
    report_channel(1);
  endtask

  // S7: a disable and an enable just before an output field start, then a disable with a new FS_BASE and an
  // enable just after an output field start, with an input field starting before the next one
  logic [8:0]    watched_base = '1;
  int            watched_bursts;
  logic [31:0]   watched_first;

  always @(posedge core_clk)
    if (fs_awvalid && fs_awready && fs_awaddr[31:23] == watched_base) begin
      if (watched_bursts == 0)
        watched_first = fs_awaddr;
      watched_bursts++;
    end

  task automatic disable_channel0();
    host.write_ok(CTRL, 32'h2);
    channel_off[0] = 1;
    off_from[0].push_back($realtime);
    if (perturbed_at[0] > 1.0e11)
      leave_case(0, 1);
  endtask

  // core takes the channel at the next output field start, and sequence numbers count from there
  task automatic enable_channel0();
    int field;

    host.write_ok(CTRL, 32'h3);
    off_until[0].push_back($realtime);
    channel_off[0] = 0;
    field = sink_field(0);
    fork
      begin
        wait_for_field(0, field + 1);
        epoch[0] = sink_start(0, field + 1) + 150.0;
      end
    join_none
  endtask

  task automatic reenable();
    realtime period;
    realtime next_start;
    realtime enabled;
    logic [31:0] old_base;
    logic [31:0] new_base;

    disable_channel0();
    wait_until($realtime + 30_000.0);

    // enable early in an input field, so that an output field start comes before the next input field
    while (!(source0.in_active && source0.line == 1))
      @(negedge vin0_clk);
    old_base = channel_param(0, C_FS_BASE);
    watched_base = old_base[31:23];
    watched_bursts = 0;
    enable_channel0();
    enabled = $realtime;
    note("S7", $sformatf("channel 0 enabled in line %0d of its input field %0d", source0.line, source0.field));
    while (watched_bursts == 0 && $realtime < enabled + 300_000.0)
      @(posedge core_clk);
    if (watched_bursts == 0)
      fail("S7", "channel 0 wrote no input line within 300 us of the enable");
    else if (watched_first[22:20] != 0)
      fail("S7", $sformatf("the first input field after the enable of channel 0 went to slot %0d, not slot 0",
                           watched_first[22:20]));
    else
      note("S7", "the first input field after the enable of channel 0 went to slot 0");

    // new base while disabled, enabled after an output field start with an input field due before the next
    wait_until($realtime + 100_000.0);
    disable_channel0();
    new_base = old_base + 32'h0200_0000;
    params[16 + C_FS_BASE] = new_base;
    host.write_ok(channel_register(0, FS_BASE), new_base);
    host.write_ok(COMMIT, 32'h1);
    wait_until($realtime + 30_000.0);
    period = 0;
    forever begin
      wait_for_field(0, sink_field(0) + 1);
      if (source0.field < 2)
        continue;
      period = source_start(0, source0.field) - source_start(0, source0.field - 1);
      next_start = source_start(0, source0.field) + period;
      if (next_start > $realtime + 10_000.0 && next_start < $realtime + 0.8 * line_time(0)
          * (channel_param(0, C_OUT_VBLANK0) + channel_param(0, C_OUT_LINES)))
        break;
    end
    configure_models();
    watched_bursts = 0;
    enable_channel0();
    note("S7", $sformatf("channel 0 enabled %0.1f us after its output field start with FS_BASE %h, input field %0d due in %0.1f us",
                         ($realtime - sink_start(0, sink_field(0))) / 1000.0, new_base, source0.field + 1,
                         (next_start - $realtime) / 1000.0));
    wait_for_field(0, sink_field(0) + 3);
    if (watched_bursts != 0)
      fail("S7", $sformatf("channel 0 wrote %0d bursts to its old FS_BASE region after the enable, the first at %h",
                           watched_bursts, watched_first));
    else
      note("S7", "channel 0 wrote nothing to its old FS_BASE region after the enable");
    report_channel(0);
    report_channel(1);
  endtask

  // rasters other than the case's, committed with both channels disabled as a host does; the bench predicts
  // every field after the enable, and every line is due in full from the first field start that core takes
  int            raster_field [2];
  int            raster_underflows [2];
  int            raster_valid [2];
  int            raster_lines;

  task automatic change_rasters(int pixels, int in_lines [2], int out_lines [2], int out_hblank [2],
                                int in_hblank [2], logic [31:0] vstep [2], int out_vblank, int latency);
    change_channel_rasters('{pixels, pixels}, in_lines, out_lines, out_hblank, in_hblank, vstep,
                           '{out_vblank, out_vblank}, '{out_vblank, out_vblank}, latency);
  endtask

  task automatic change_channel_rasters(int pixels [2], int in_lines [2], int out_lines [2], int out_hblank [2],
                                        int in_hblank [2], logic [31:0] vstep [2], int out_vblank0 [2],
                                        int out_vblank1 [2], int latency);
    logic [31:0] value;
    int base;
    int picture;
    int field [2];

    host.write_ok(CTRL, 32'h0);
    for (int c = 0; c < 2; c++) begin
      channel_off[c] = 1;
      off_from[c].push_back($realtime);
      if (perturbed_at[c] > 1.0e11)
        leave_case(c, 1);
    end
    sink0.allow_blank_lines = 1;
    sink0.allow_partial_lines = 1;
    sink1.allow_blank_lines = 1;
    sink1.allow_partial_lines = 1;

    // the old rasters' last transfers end within 100 us of the disable, and the motion of the field cut by
    // it is not compared
    wait_until($realtime + 100_000.0);
    for (int c = 0; c < 2; c++) begin
      reference_motion_pending[c] = 0;
      base = 16 + 24 * c;
      params[base + C_LINE_PIXELS] = pixels[c];
      params[base + C_IN_LINES] = in_lines[c];
      params[base + C_OUT_LINES] = out_lines[c];
      params[base + C_VSTEP] = vstep[c];
      params[base + C_OUT_HBLANK] = out_hblank[c];
      params[base + C_OUT_VBLANK0] = out_vblank0[c];
      params[base + C_OUT_VBLANK1] = out_vblank1[c];
      params[base + C_IN_HBLANK] = in_hblank[c];
      params[base + C_IN_VBLANK0] = 1;
      params[base + C_IN_VBLANK1] = 1;
      program_channel(c);
    end
    host.write_ok(COMMIT, 32'h3);
    sink0.resync();
    sink1.resync();

    // moving pictures in place of the case's narrow ones
    for (int i = 0; i < (1 << 18); i++) begin
      picture = i / (2 * pixels[0] * in_lines[0]);
      source0.samples[i] = 10'(64 + (i * 7 + (i / 64) * 29 + picture * 53) % 850);
      reference0.samples[i] = source0.samples[i];
      source1.samples[i] = 10'(64 + (i * 5 + (i / 48) * 31 + picture * 71) % 850);
      reference1.samples[i] = source1.samples[i];
    end
    configure_models();
    start_sources();
    store.read_latency = latency;
    wait_until($realtime + 1000.0);

    host.write_ok(CTRL, 32'h3);
    for (int c = 0; c < 2; c++) begin
      off_until[c].push_back($realtime);
      channel_off[c] = 0;
      field[c] = sink_field(c);
    end
    for (int c = 0; c < 2; c++) begin
      wait_for_field(c, field[c] + 1);
      epoch[c] = sink_start(c, field[c] + 1) + 150.0;
    end
    deadline = $realtime + 10_000_000.0;

    // lines before the first field start that core takes after the enable count as underflows
    wait_until($realtime + 1000.0);
    for (int c = 0; c < 2; c++) begin
      raster_field[c] = field[c] + 1;
      raster_valid[c] = reference_valid[c];
      host.read_ok(UNDERFLOW_COUNT + 12'(4 * c), value);
      raster_underflows[c] = value[15:0];
    end
    raster_lines = sink0.lines_checked + sink1.lines_checked;
    sink0.allow_blank_lines = 0;
    sink0.allow_partial_lines = 0;
    sink1.allow_blank_lines = 0;
    sink1.allow_partial_lines = 0;
    note("R4", $sformatf("rasters of %s pixels, %0d and %0d samples of horizontal blanking, at %0.2f us read latency, from output fields %0d and %0d",
                         pixels[0] == pixels[1] ? $sformatf("%0d", pixels[0]) : $sformatf("%0d and %0d", pixels[0], pixels[1]),
                         out_hblank[0], out_hblank[1], latency / 100.0, raster_field[0], raster_field[1]));
  endtask

  task automatic finish_rasters(int fields);
    logic [31:0] value;
    int lines;

    wait_for_field(0, raster_field[0] + fields);
    wait_for_field(1, raster_field[1] + fields);
    for (int c = 0; c < 2; c++) begin
      host.read_ok(UNDERFLOW_COUNT + 12'(4 * c), value);
      if (value[15:0] != raster_underflows[c])
        fail("R4", $sformatf("channel %0d counted %0d underflow events in output fields %0d to %0d", c,
                             16'(value[15:0] - raster_underflows[c]), raster_field[c], raster_field[c] + fields - 1));
      if (reference_valid[c] - raster_valid[c] < 2)
        fail("R4", $sformatf("channel %0d interpolated only %0d fields after the raster change", c,
                             reference_valid[c] - raster_valid[c]));
    end
    lines = sink0.lines_checked + sink1.lines_checked - raster_lines;
    if (lines == 0)
      fail("R4", "no line was compared after the raster change");
    else
      note("R4", $sformatf("%0d lines compared after the raster change", lines));
    report_channel(0);
    report_channel(1);
  endtask

  // full-width lines at 0.28 us read latency, then in the next field two read stalls inside active lines of
  // channel 0 at 1.0 us. Channel 0 takes six output lines, because with five the motion check of its first
  // valid field finds the last beat of line 4 not yet written at the next field start.
  task automatic line_rate();
    int field;

    change_rasters(720, '{7, 5}, '{6, 6}, '{268, 280}, '{280, 268}, '{32'h1301, 32'h0d80}, 3, 28);
    while (reference_valid[0] == raster_valid[0])
      @(negedge vout_clk);

    field = sink0.field + 1;
    wait_for_field(0, field);
    store.read_latency = 100;
    for (int i = 0; i < 2; i++) begin
      while (!(sink0.in_active && sink0.active_line == 2 + i))
        @(negedge vout_clk);
      wait_until($realtime + 9_000.0 * i);
      store.r_stall_from = $realtime;
      store.r_stall_until = $realtime + 10_000.0 - 1_000.0 * i;
      note("R4", $sformatf("RVALID held low for %0.1f us from %0.1f us into line %0d of output field %0d",
                           (store.r_stall_until - store.r_stall_from) / 1000.0, 9.0 * i, 2 + i, sink0.field));
      wait_until(store.r_stall_until);
    end
    finish_rasters(field + 1 - raster_field[0]);
  endtask

  // short lines with little horizontal blanking at 1.0 us read latency, where the previous motion read of a
  // line must not wait for the pass before it
  task automatic line_start();
    change_rasters(144, '{12, 10}, '{10, 12}, '{24, 24}, '{34, 34}, '{32'h1333, 32'h0d55}, 3, 100);
    while (reference_valid[0] == raster_valid[0] || reference_valid[1] == raster_valid[1])
      @(negedge vout_clk);
    finish_rasters(sink_field(0) + 2 - raster_field[0]);
  endtask

  // writes waiting for their response, in AW order, against which every motion read is checked
  logic [31:0]   unanswered [$];
  realtime       unanswered_at [$];
  logic [31:0]   watched_write = '1;
  realtime       watched_answer;
  realtime       watched_read;
  int            order_breaks;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      unanswered.delete();
      unanswered_at.delete();
    end else begin
      if (fs_arvalid && fs_arready && store.region(fs_araddr) inside {2, 3}) begin
        foreach (unanswered[i])
          if (unanswered[i][31:9] == fs_araddr[31:9]) begin
            order_breaks++;
            if (order_breaks <= 3)
              fail("R2", $sformatf("channel %0d motion read of line %0d at %0.2f us went out while the write at %h, AW at %0.2f us, waited for its response",
                                   store.region(fs_araddr) - 2, fs_araddr[17:9], $realtime / 1000.0, unanswered[i],
                                   unanswered_at[i] / 1000.0));
            break;
          end
        if (fs_araddr[31:9] == watched_write[31:9] && watched_read == 0)
          watched_read = $realtime;
      end
      if (fs_bvalid && fs_bready && unanswered.size() != 0) begin
        if (unanswered[0] == watched_write)
          watched_answer = $realtime;
        void'(unanswered.pop_front());
        void'(unanswered_at.pop_front());
      end
      if (fs_awvalid && fs_awready) begin
        unanswered.push_back(fs_awaddr);
        unanswered_at.push_back($realtime);
      end
    end
  end

  // Channel 0 has one output line, so each field's last motion write comes about 1 us before the next field
  // start, and that field reads line 0 soon after it. WREADY is held low from the write's AW for less than the
  // W stall limit, and the run's write latency delays its response further.
  bit            motion_done;

  task automatic motion_read_order();
    realtime period;
    realtime next_start;
    realtime length;
    int field;

    while (reference_valid[0] < raster_valid[0] + 2)
      @(negedge vout_clk);
    period = (channel_param(0, C_OUT_LINES) + channel_param(0, C_OUT_VBLANK1)) * line_time(0);
    length = 2500.0;
    for (int attempt = 0; attempt < 4 && watched_write == '1; attempt++) begin
      forever begin
        @(posedge core_clk);
        if (fs_awvalid && fs_awready && store.region(fs_awaddr) == 2 && fs_awaddr[8:4] == motion_beats(0) - 1)
          break;
      end
      field = sink_field(0);
      next_start = sink_start(0, field) + period;
      if (next_start < $realtime + 100.0 || next_start > $realtime + length - 1000.0)
        continue;
      watched_write = fs_awaddr;
      store.w_stall_from = $realtime + 1.0;
      store.w_stall_until = store.w_stall_from + length;
      wait_for_field(0, field + 1);
      note("R2", $sformatf("WREADY held low for %0.2f us from the AW of the last motion write of channel 0 output field %0d, %0.2f us before the next field start",
                           length / 1000.0, field, (sink_start(0, field + 1) - store.w_stall_from) / 1000.0));
      while ((watched_answer == 0 || watched_read == 0) && $realtime < store.w_stall_until + 20_000.0)
        @(negedge core_clk);
    end
    if (watched_read == 0 || watched_answer == 0)
      fail("R2", "no motion read of channel 0 followed a write held by a W stall over its field start");
    else if (watched_read > watched_answer)
      note("R2", $sformatf("the read of motion line 0 went out %0.2f us after the response of the write it follows",
                           (watched_read - watched_answer) / 1000.0));
    motion_done = 1;
  endtask

  // Channel 1 stores two complete fields, two incomplete ones, two complete ones and then only incomplete ones
  // (one line two samples short), so the set stays on slots s, s + 1, s + 4 and s + 5. Every other slot search
  // then starts at a slot of that set, and each such field is shifted so that its first pair comes close to an
  // output field start, one input sample later than the field before. The offsets run from -200 ns to -52 ns,
  // around the -160 ns to -90 ns at which the first pair meets the slot scan.
  task automatic slot_scan_race();
    int race_fields = 5;
    realtime race_offset = -200.0;
    realtime period;
    realtime nearest;
    realtime offset;
    int blanking;
    int shift;
    int first;
    int races;
    int slot;
    int kept [4];
    bit race;
    bit broken;

    period = (channel_param(1, C_OUT_LINES) + channel_param(1, C_OUT_VBLANK1)) * line_time(1);
    blanking = channel_param(1, C_IN_HBLANK);
    while (slot_taken[1].size() == 0)
      @(negedge vin1_clk);
    first = source1.field;
    races = 0;
    for (int n = first + 1; races < race_fields && n < first + 2 * race_fields + 12; n++) begin
      while (!(source1.field == n - 1 && source1.in_active && source1.line == channel_param(1, C_IN_LINES) - 1))
        @(negedge vin1_clk);
      if (n - first inside {2, 3} || n - first >= 6) begin
        source1.length_error_field = n;
        source1.length_error_line = 0;
        source1.length_error_pixels = channel_param(1, C_LINE_PIXELS);
        source1.length_error_extra = -2;
        mark_incomplete(1, n);
      end
      while (slot_time[1][$] < source_start(1, n - 1))
        @(negedge vin1_clk);
      if (n - first == 6)
        for (int i = 0; i < 4; i++)
          kept[i] = slot_taken[1][slot_taken[1].size() - 6 + (i < 2 ? i : i + 2)];
      if (n - first < 7)
        continue;

      // the shift goes into the horizontal blanking of the field's vertical blanking line, and the short line
      // of the field before brings this one two samples early
      race = 0;
      for (int i = 0; i < 4; i++)
        race |= (slot_taken[1][$] + 1) % 8 == kept[i];
      race &= motion_done;
      if (race) begin
        nearest = sink_start(1, sink_field(1));
        nearest += period * $floor((source_start(1, n - 1) - nearest) / period + 0.5);
        offset = source_start(1, n - 1) - nearest;
        shift = $rtoi($floor((race_offset + races * vin_period - offset) / vin_period + 0.5)) + 2;
        shift -= $rtoi(period / vin_period + 0.5) * $rtoi($floor(1.0 * (shift + blanking) / (period / vin_period)));
        source1.hblank = blanking + shift;
        while (source1.field != n)
          @(negedge vin1_clk);
        wait_until($realtime + (blanking + shift + 40) * vin_period);
        source1.hblank = blanking;
      end

      while (source_start(1, n) < 0 || slot_time[1][$] < source_start(1, n))
        @(negedge vin1_clk);
      slot = slot_taken[1][$];
      nearest = sink_start(1, sink_field(1));
      nearest += period * $floor((source_start(1, n) - nearest) / period + 0.5);
      offset = source_start(1, n) - nearest;
      broken = 0;
      for (int i = 0; i < 4; i++)
        broken |= slot == kept[i];
      if (broken)
        fail("R9", $sformatf("channel 1 input field %0d, first pair %0.0f ns from an output field start, went to slot %0d of the set in slots %0d %0d %0d %0d",
                             n, offset, slot, kept[0], kept[1], kept[2], kept[3]));
      else if (race)
        note("R9", $sformatf("channel 1 input field %0d, first pair %0.0f ns from an output field start, went to slot %0d past the set in slots %0d %0d %0d %0d",
                             n, offset, slot, kept[0], kept[1], kept[2], kept[3]));
      races += race;
    end
    if (races < race_fields)
      fail("R9", $sformatf("channel 1 met only %0d of %0d slot searches that start at a slot of the set", races,
                           race_fields));
  endtask

  task automatic field_start_races();
    // sets of line phases 0 and 8 for every field phase, which the case did not load
    for (int set = 0; set < 128; set += 8)
      if (!set_loaded[set]) begin
        set_loaded[set] = 1;
        for (int w = 0; w < 8; w++)
          host.write_ok(COEF_STAGE + 12'(4 * w), coef_luma[8 * set + w]);
        host.write_ok(COEF_COMMIT, set);
        for (int w = 0; w < 8; w++)
          host.write_ok(COEF_STAGE + 12'(4 * w), coef_chroma[8 * set + w]);
        host.write_ok(COEF_COMMIT, 32'h100 + set);
      end

    continue_input();
    change_rasters(48, '{2, 2}, '{1, 1}, '{28, 28}, '{116, 116}, '{32'h1000, 32'h1000}, 4, 28);
    slot_taken[1].delete();
    slot_time[1].delete();
    slots_watched = 1;
    fork
      motion_read_order();
      slot_scan_race();
    join
    report_channel(0);
    report_channel(1);
  endtask

  // slot of every input field, from the burst at the start of its slot
  int            field_slots [2][$];
  realtime       field_slot_times [2][$];

  always @(posedge core_clk)
    if (slots_watched && fs_awvalid && fs_awready && store.region(fs_awaddr) inside {0, 1} && fs_awaddr[19:0] == 0) begin
      field_slots[store.region(fs_awaddr)].push_back(fs_awaddr[22:20]);
      field_slot_times[store.region(fs_awaddr)].push_back($realtime);
    end

  function automatic int field_slot(int c, int n);
    if (source_start(c, n) < 0)
      return -1;
    foreach (field_slots[c][i])
      if (field_slot_times[c][i] > source_start(c, n))
        return source_start(c, n + 1) >= 0 && field_slot_times[c][i] > source_start(c, n + 1) ? -1 : field_slots[c][i];
    return -1;
  endfunction

  task automatic vin_edge(int c);
    if (c == 0)
      @(negedge vin0_clk);
    else
      @(negedge vin1_clk);
  endtask

  task automatic move_field(int c, int n, int shift);
    int blanking;

    blanking = channel_param(c, C_IN_HBLANK);
    while (!(source_field_now(c) == n - 1 && (c == 0 ? source0.in_active && source0.line == channel_param(0, C_IN_LINES) - 1
                                                      : source1.in_active && source1.line == channel_param(1, C_IN_LINES) - 1)))
      vin_edge(c);
    if (c == 0)
      source0.hblank = blanking + shift;
    else
      source1.hblank = blanking + shift;
    while (source_field_now(c) != n)
      vin_edge(c);
    wait_until($realtime + (blanking + shift + 40) * vin_period);
    if (c == 0)
      source0.hblank = blanking;
    else
      source1.hblank = blanking;
  endtask

  // Five input fields fall in an output field, so the set of each start shares no slot with the last one.
  // Each output field, the first pair of the input field due just before the next start comes one input
  // sample later than in the output field before, until that field takes a slot outside the new set. Its
  // start then met the slot search after the search had found the four fields, because that part of the
  // search lasts longer than one sample and the field before it still took a slot of the set.
  realtime       found_race_from = -190.0;

  task automatic found_set_race(int c);
    realtime length;
    realtime period;
    realtime target;
    realtime offset;
    realtime earlier_offset;
    int out_field;
    int field;
    int first;
    int shift;
    int slot;
    int earlier_field;
    int earlier_slot;
    int set_slots [4];
    bit earlier;
    bit done;

    length = (channel_param(c, C_IN_VBLANK1) + channel_param(c, C_IN_LINES)) *
             (8 + channel_param(c, C_IN_HBLANK) + 2 * channel_param(c, C_LINE_PIXELS)) * vin_period;
    period = (channel_param(c, C_OUT_LINES) + channel_param(c, C_OUT_VBLANK1)) * line_time(c);
    while (reference_valid[c] == raster_valid[c])
      @(negedge vout_clk);

    earlier = 0;
    done = 0;
    for (int attempt = 0; attempt < 8 && !done; attempt++) begin
      out_field = sink_field(c);
      target = sink_start(c, out_field) + period + found_race_from + attempt * vin_period;
      while (source_start(c, source_field_now(c)) < 0)
        vin_edge(c);
      first = source_field_now(c);
      field = first + $rtoi($floor((target - source_start(c, first)) / length));
      shift = $rtoi((target - source_start(c, first) - (field - first) * length) / vin_period + 0.5);
      move_field(c, field, shift);

      while (field_slot(c, field) < 0 || sink_field(c) == out_field)
        vin_edge(c);
      slot = field_slot(c, field);
      offset = source_start(c, field) - sink_start(c, out_field + 1);
      for (int i = 0; i < 4; i++)
        set_slots[i] = field_slot(c, field - 1 - i);
      if (slot == set_slots[0]) begin
        fail("R9", $sformatf("channel %0d input field %0d, first pair %0.0f ns from an output field start, went to slot %0d over field %0d, F0 of the set in slots %0d %0d %0d %0d",
                             c, field, offset, slot, field - 1, set_slots[0], set_slots[1], set_slots[2], set_slots[3]));
        done = 1;
      end else if (slot inside {set_slots[1], set_slots[2], set_slots[3]}) begin
        earlier = 1;
        earlier_offset = offset;
        earlier_field = field;
        earlier_slot = slot;
      end else begin
        done = 1;
        if (!earlier || offset - earlier_offset > 1.5 * vin_period)
          fail("R9", $sformatf("channel %0d input field %0d, first pair %0.0f ns from an output field start, went to slot %0d past the set in slots %0d %0d %0d %0d, with no field one sample earlier in a slot of its set",
                               c, field, offset, slot, set_slots[0], set_slots[1], set_slots[2], set_slots[3]));
        else
          note("R9", $sformatf("channel %0d input field %0d, first pair %0.0f ns from an output field start, went to slot %0d past the set in slots %0d %0d %0d %0d, field %0d at %0.0f ns to slot %0d of its set",
                               c, field, offset, slot, set_slots[0], set_slots[1], set_slots[2], set_slots[3],
                               earlier_field, earlier_offset, earlier_slot));
      end
    end
    if (!done)
      fail("R9", $sformatf("channel %0d: every moved input field went to a slot of the next set", c));
    wait_until(sink_start(c, out_field + 1) + params[P_STATUS_READ_NS] + 1000.0);
    judge_late_set(c, out_field + 1);
  endtask

  task automatic found_set_races();
    // the judge of the set takes each field's end stamp as within 1 us of its last sample
    store.write_latency = 2;
    change_rasters(48, '{3, 3}, '{7, 7}, '{136, 136}, '{28, 28}, '{32'h1000, 32'h1000}, 4, 28);
    slots_watched = 1;
    fork
      found_set_race(0);
      found_set_race(1);
    join
    report_channel(0);
    report_channel(1);
  endtask

  // RVALID stalls at 1.0 us read latency: one line period from the SAV of line 2 of channel 0, then in the next
  // field 3.5 line periods from the SAV of line 1, which leaves more than one line late. Once a stall has ended
  // and the priming time (LINE_PIXELS x 0.15 us + 8 us) has passed, every line of both channels must be in place.
  task automatic stall_catch_up();
    catch_up_after_stall(2, 1.0);
    catch_up_after_stall(1, 3.5);
  endtask

  // case A at 720 pixels, a run that sign-off does not make. The read latency puts the last beat of an 8-beat
  // fill burst 1.0 us after its AR, and each stall lies inside active lines of both outputs.
  task automatic catch_up_full();
    wait_until(zero + 10_000.0);
    while (loading)
      @(posedge cfg_clk);
    change_rasters(720, '{26, 19}, '{20, 20}, '{268, 280}, '{280, 268}, '{32'h1301, 32'h0d80}, 2, 93);
    while (reference_valid[0] == raster_valid[0] || reference_valid[1] == raster_valid[1])
      @(negedge vout_clk);
    deadline = $realtime + 8_000_000.0;
    catch_up_after_stall(2, 2.0, 26_700.0);
    catch_up_after_stall(6, 1.6, 10_000.0);
    catch_up_after_stall(10, 1.8, 40_000.0);
    catch_up_after_stall(3, 2.2, 5_000.0);
    report_channel(0);
    report_channel(1);
  endtask

  // R stalls after which core lost lines due later than the priming time. At 48 and 96 pixels and 0.1 us read
  // latency, and then on a 48-pixel raster of both channels, RVALID is held low over an output field start of
  // channel 0 until shortly before the SAV of its line 0. At 720 pixels and 1.0 us, a stall of 1.8 line periods
  // inside active lines leaves core one line behind.
  task automatic stall_skip();
    read_after_stall = 1;

    // Input lines of about 40 us keep the input field starts clear of each channel enable. Core stores an input
    // field that starts after the enable and before the first output field start it takes, and the bench's field
    // count leaves such a field out.
    change_channel_rasters('{48, 96}, '{3, 3}, '{3, 3}, '{230, 112}, '{976, 880}, '{32'h094c, 32'h156e}, '{1, 2},
                           '{3, 3}, 10);
    wait_valid_sets();
    stall_over_field_start(55_120.0, 5_930.0);

    change_rasters(48, '{7, 7}, '{7, 7}, '{52, 52}, '{976, 976}, '{32'h1000, 32'h1000}, 4, 10);
    wait_valid_sets();
    stall_over_field_start(55_120.0, 5_440.0);

    change_rasters(720, '{25, 21}, '{19, 22}, '{268, 280}, '{280, 268}, '{32'h1301, 32'h0d80}, 2, 93);
    wait_valid_sets();
    deadline = $realtime + 4_000_000.0;
    catch_up_after_stall(4, 1.805, 11_160.0);
    read_after_stall = 0;
    report_channel(0);
    report_channel(1);
  endtask

  task automatic wait_valid_sets();
    while (reference_valid[0] == raster_valid[0] || reference_valid[1] == raster_valid[1])
      @(negedge vout_clk);
  endtask

  function automatic int out_vblank(int c, bit f);
    return channel_param(c, f ? C_OUT_VBLANK1 : C_OUT_VBLANK0);
  endfunction

  // active lines of channel c in its output field at the stall end whose SAV falls between two moments,
  // predicted from the latest field start that the sink has seen
  function automatic int lines_due(int c, realtime stall_end, realtime earliest, realtime latest);
    realtime start;
    realtime next_start;
    realtime sav;
    bit f;
    int count;

    start = sink_start(c, sink_field(c));
    f = c == 0 ? sink0.field_f : sink1.field_f;
    next_start = start + (out_vblank(c, f) + channel_param(c, C_OUT_LINES)) * line_time(c);
    while (next_start <= stall_end) begin
      start = next_start;
      f = !f;
      next_start = start + (out_vblank(c, f) + channel_param(c, C_OUT_LINES)) * line_time(c);
    end
    count = 0;
    for (int l = 0; l < channel_param(c, C_OUT_LINES); l++) begin
      sav = start + (out_vblank(c, f) + l) * line_time(c) + (8 + channel_param(c, C_OUT_HBLANK)) * vout_period;
      if (sav >= earliest && sav < latest)
        count++;
    end
    return count;
  endfunction

  // RVALID held low over an output field start of channel 0 with F = 0 until shortly before the SAV of its
  // line 0. Channel 1's rasters drift against channel 0's, so the stall waits for a frame in which a line of
  // channel 1 comes due and ends before channel 0's field does; 1 us at either end allows for the sink's view
  // of each SAV.
  task automatic stall_over_field_start(realtime length, realtime ahead);
    realtime sav;
    realtime stall_end;
    realtime field_end;
    realtime last_end;
    realtime due;
    int frames;

    sink0.allow_blank_lines = 1;
    sink0.allow_partial_lines = 1;
    sink1.allow_blank_lines = 1;
    sink1.allow_partial_lines = 1;
    due = 150.0 * channel_param(1, C_LINE_PIXELS) + 8000.0;
    frames = 0;
    forever begin
      while (sink0.in_active)
        @(negedge vout_clk);
      while (!(sink0.in_active && !sink0.line_v && !sink0.field_f
               && sink0.active_line == channel_param(0, C_OUT_LINES) - 1))
        @(negedge vout_clk);
      sav = $realtime + (1 + out_vblank(0, 1) + channel_param(0, C_OUT_LINES) + out_vblank(0, 0)) * line_time(0);
      stall_end = sav - ahead;
      field_end = sav - (8 + channel_param(0, C_OUT_HBLANK)) * vout_period
                  + channel_param(0, C_OUT_LINES) * line_time(0);
      last_end = field_end - 1000.0 - 2 * channel_param(1, C_LINE_PIXELS) * vout_period;
      if (lines_due(1, stall_end, stall_end + due + 1000.0, last_end) > 0)
        break;
      frames++;
      if (frames == 64) begin
        fail("bench", "channel 1 had no line due after a stall over a field start of channel 0 in 64 frames");
        return;
      end
    end
    wait_until(stall_end - length);
    store.r_stall_from = $realtime;
    store.r_stall_until = stall_end;
    note("R9", $sformatf("RVALID held low for %0.1f us from %0.2f us, over the start of output field %0d of channel 0, to %0.1f us before the SAV of its line 0",
                         length / 1000.0, $realtime / 1000.0, sink0.field + 1, ahead / 1000.0));
    judge_lines_after_stall();
  endtask

  task automatic catch_up_after_stall(int line, real periods, realtime into = 0.0);
    string where;

    sink0.allow_blank_lines = 1;
    sink0.allow_partial_lines = 1;
    sink1.allow_blank_lines = 1;
    sink1.allow_partial_lines = 1;
    while (sink0.active_line != 0)
      @(negedge vout_clk);
    while (!(sink0.in_active && !sink0.line_v && sink0.active_line == line))
      @(negedge vout_clk);
    wait_until($realtime + into);
    where = sink1.line_v ? "blanking line" : "line";
    store.r_stall_from = $realtime;
    store.r_stall_until = $realtime + periods * line_time(0);
    if (into == 0.0)
      note("R9", $sformatf("RVALID held low for %0.1f us from the SAV of line %0d of output field %0d of channel 0",
                           (store.r_stall_until - store.r_stall_from) / 1000.0, line, sink0.field));
    else
      note("R9", $sformatf("RVALID held low for %0.1f us (%0.1f line periods) from %0.2f us, %0.1f us after the SAV of line %0d of output field %0d of channel 0, in %s %0d of output field %0d of channel 1",
                           (store.r_stall_until - store.r_stall_from) / 1000.0, periods, $realtime / 1000.0,
                           into / 1000.0, line, sink0.field, where, sink1.active_line, sink1.field));
    judge_lines_after_stall();
  endtask

  // every line of either channel whose SAV comes the priming time or more after the stall, up to the end of
  // channel 0's field in which the stall ends, must be in place
  task automatic judge_lines_after_stall();
    realtime sav [2][$];
    int line_of [2][$];
    int field_of [2][$];
    bit was_active [2];
    int field [2];
    int pixels;
    realtime due;
    int lost;
    int first_due;
    int judged;
    int wrong;
    int shown;

    // SAV of every active line from the stall to the end of channel 0's field
    was_active = '{1, sink1.in_active};
    field = '{1 << 30, 1 << 30};
    while (sink0.field <= field[0]) begin
      @(negedge vout_clk);
      if ($realtime >= store.r_stall_until && field[0] == 1 << 30)
        field = '{sink0.field, sink1.field};
      for (int c = 0; c < 2; c++) begin
        if ((c == 0 ? sink0.in_active && !sink0.line_v : sink1.in_active && !sink1.line_v) && !was_active[c]) begin
          sav[c].push_back($realtime);
          line_of[c].push_back(c == 0 ? sink0.active_line : sink1.active_line);
          field_of[c].push_back(sink_field(c));
        end
        was_active[c] = c == 0 ? sink0.in_active : sink1.in_active;
      end
    end

    for (int c = 0; c < 2; c++) begin
      pixels = channel_param(c, C_LINE_PIXELS);
      due = store.r_stall_until + 150.0 * pixels + 8000.0;
      first_due = -1;
      judged = 0;
      lost = 0;
      wrong = 0;
      foreach (sav[c][i]) begin
        shown = sink_shown(c, field[c], line_of[c][i]);
        if (field_of[c][i] != field[c] || shown == -2)
          continue;
        if (sav[c][i] < due) begin
          lost += shown != 2 * pixels;
          continue;
        end
        if (first_due < 0)
          first_due = line_of[c][i];
        judged++;
        if (shown != 2 * pixels)
          wrong++;
      end
      if (judged == 0)
        fail("R9", $sformatf("channel %0d output field %0d: no line came due after the read stall", c, field[c]));
      else if (wrong != 0)
        fail("R9", $sformatf("channel %0d output field %0d: %0d of the %0d lines from line %0d are not in place, although their SAV came %0.1f us or more after the read stall",
                             c, field[c], wrong, judged, first_due, (due - store.r_stall_until) / 1000.0));
      else
        note("R9", $sformatf("channel %0d output field %0d: %0d late lines lost after the read stall, all %0d lines from line %0d in place",
                             c, field[c], lost, judged, first_due));
    end
  endtask

  // output field starts that core has taken, read once core must have taken the latest one
  task automatic read_start_count(int c, output int k, output logic [7:0] count);
    logic [31:0] value;

    do begin
      k = sink_field(c);
      wait_until(sink_start(c, k) + params[P_STATUS_READ_NS]);
      host.read_ok(channel_register(c, PHASE_STATUS), value);
    end while (sink_field(c) != k);
    count = value[15:8];
  endtask

  task automatic expect_start_count(int c, int k, int base_field, logic [7:0] base_count);
    logic [31:0] value;
    logic [7:0] due;

    wait_for_field(c, k);
    wait_until(sink_start(c, k) + params[P_STATUS_READ_NS]);
    host.read_ok(channel_register(c, PHASE_STATUS), value);
    due = 8'(base_count + k - base_field);
    if (value[15:8] != due)
      fail("R9", $sformatf("channel %0d output field %0d: PHASE_STATUS %h counts %0d output field starts taken %0.1f us after the start, %0d are due",
                           c, k, value, value[15:8], params[P_STATUS_READ_NS] / 1000.0, due));
    else
      note("R9", $sformatf("channel %0d output field %0d: PHASE_STATUS counts every output field start, %0d", c, k,
                           value[15:8]));
  endtask

  task automatic expect_full_field(int c, int k);
    int lines;
    int full;

    wait_for_field(c, k + 1);
    lines = channel_param(c, C_OUT_LINES);
    full = 0;
    for (int l = 0; l < lines; l++)
      if (sink_shown(c, k, l) == 2 * channel_param(c, C_LINE_PIXELS))
        full++;
    if (full != lines)
      fail("R9", $sformatf("channel %0d output field %0d shows %0d of its %0d lines after the read stall", c, k, full,
                           lines));
    else
      note("R9", $sformatf("channel %0d output field %0d shows all %0d lines after the read stall", c, k, lines));
  endtask

  // from the given input field on, channel 1 repeats the pictures of two fields before. Call it in that
  // field's vertical blanking, so that no picture of the four newest ended fields is overwritten.
  function automatic void freeze_input(int first);
    int size;
    int to;
    int from;

    size = 2 * channel_param(1, C_LINE_PIXELS) * channel_param(1, C_IN_LINES);
    for (int n = first; n < first + 3; n++) begin
      to = source_picture(1, n) * size;
      from = source_picture(1, n - 2) * size;
      for (int i = 0; i < size; i++) begin
        source1.samples[to + i] = source1.samples[from + i];
        reference1.samples[to + i] = source1.samples[from + i];
      end
    end
  endfunction

  // lines of a channel that the bench does not compare
  bit            late_unchecked [2];

  always @(negedge vout_clk) begin
    if (late_unchecked[0])
      sink0.field_computed.delete();
    if (late_unchecked[1])
      sink1.field_computed.delete();
  end

  // 48-pixel rasters at 0.1 us read latency. RVALID is held low from inside an active line of channel 1 across
  // two of its output field starts, and then, with channel 1 disabled, from an output field start of channel 0
  // until shortly before its next one. The stall ends lie 80 ns apart, because core must start the late line 0
  // within about 0.1 us before the next field start.
  realtime       late_offsets [3] = '{4300.0, 4220.0, 4140.0};

  // RVALID is held low from line 2 of an output field of channel 1 until shortly before its next but one
  // field start, so that core leaves the stalled pass and takes the pending start in the cycle in which that
  // next but one start arrives. The offsets before the predicted start depend on a calibration against the
  // sequencer at a 10 ns core clock and must be measured again when the pass timing, the output FIFO or the
  // field start synchronizer changes. Core leaves the stalled pass only every fourth core cycle, so the take
  // cannot meet the start in the first stall, and the second stall meets it for offsets of 5.66 to 5.68 us.
  realtime       take_offsets [2] = '{3000.0, 5670.0};

  task automatic start_at_take();
    logic [7:0] count;
    int field;
    int k;
    realtime period;

    read_start_count(1, field, count);
    k = field + 1;
    foreach (take_offsets[i]) begin
      wait_for_field(1, k);
      while (!(sink1.in_active && sink1.active_line >= 2))
        @(negedge vout_clk);
      period = sink_start(1, k) - sink_start(1, k - 1);
      store.r_stall_from = $realtime;
      store.r_stall_until = sink_start(1, k) + 2 * period - take_offsets[i];
      note("R9", $sformatf("RVALID held low from line %0d of output field %0d of channel 1 to %0.2f us before the start of field %0d",
                           sink1.active_line, k, take_offsets[i] / 1000.0, k + 2));
      k += 2;
    end
    expect_start_count(1, k, field, count);
    expect_full_field(1, k);
  endtask

  task automatic late_field_start();
    logic [7:0] count [2];
    int field [2];
    int first;
    int k;
    realtime period;

    change_rasters(48, '{5, 5}, '{4, 6}, '{42, 32}, '{66, 85}, '{32'h1000, 32'h0d55}, 3, 10);
    while (reference_valid[0] == raster_valid[0] || reference_valid[1] == raster_valid[1])
      @(negedge vout_clk);
    sink0.allow_blank_lines = 1;
    sink0.allow_partial_lines = 1;
    sink1.allow_blank_lines = 1;
    sink1.allow_partial_lines = 1;

    // a late line 0 leaves the output FIFO at the sample rate, and core takes the next start after it
    params[P_STATUS_READ_NS] = 6000;

    // two output field starts of channel 1 under one stall, the field after them without motion of its own
    first = source_field_now(1) + 1;
    while (source_end(1, first - 1) < 0)
      @(negedge vout_clk);
    freeze_input(first);
    k = sink_field(1) + 1;
    wait_for_field(1, k);
    read_start_count(1, field[1], count[1]);
    read_start_count(0, field[0], count[0]);
    while (!(sink1.in_active && sink1.active_line >= 2))
      @(negedge vout_clk);
    period = sink_start(1, k) - sink_start(1, k - 1);
    store.r_stall_from = $realtime;
    store.r_stall_until = sink_start(1, k) + 2 * period + 400.0;
    note("R9", $sformatf("RVALID held low from line %0d of output field %0d of channel 1 to 0.40 us after the start of field %0d",
                         sink1.active_line, k, k + 2));

    // the stall ends at a random point of a channel 0 field, which is compared again from the next but one
    late_unchecked[0] = 1;
    expect_start_count(1, k + 2, field[1], count[1]);
    expect_full_field(1, k + 2);
    start_at_take();
    while (sink_start(0, sink_field(0)) < store.r_stall_until)
      @(negedge vout_clk);
    k = sink_field(0) + 1;
    wait_for_field(0, k);
    late_unchecked[0] = 0;
    expect_start_count(0, k, field[0], count[0]);
    expect_full_field(0, k);

    // late line 0 of channel 0
    host.write_ok(CTRL, 32'h1);
    channel_off[1] = 1;
    off_from[1].push_back($realtime);
    read_start_count(0, field[0], count[0]);
    k = field[0] + 1;
    foreach (late_offsets[i]) begin
      wait_for_field(0, k);
      period = sink_start(0, k) - sink_start(0, k - 1);
      store.r_stall_from = $realtime;
      store.r_stall_until = sink_start(0, k) + period - late_offsets[i];
      note("R9", $sformatf("RVALID held low from the start of output field %0d of channel 0 to %0.2f us before the next",
                           k, late_offsets[i] / 1000.0));
      expect_start_count(0, k + 1, field[0], count[0]);
      expect_full_field(0, k + 1);
      count[0] = 8'(count[0] + k + 1 - field[0]);
      field[0] = k + 1;
      k += 2;
    end
    report_channel(0);
    report_channel(1);
  endtask

  // after a core reset a channel stores input fields from the first output field start on, sends black until
  // four of them have ended, and takes a valid set at the first output field start after that. Either answer
  // is accepted for a field that started or ended within 1 us of an output field start.
  task automatic interpolation_after_core_reset();
    logic [31:0] phase;
    realtime taken;
    realtime ready;
    realtime start;
    realtime last_start;
    int started;
    int first;
    int late;
    int black;
    int resumed;
    bit judged;

    for (int c = 0; c < 2; c++) begin
      started = 0;
      for (int n = 0; n < 1000 && source_start(c, n) >= 0; n++)
        started = n + 1;
      wait_until(source_start(c, started - 1) + 2000.0);
      host.read_ok(channel_register(c, PHASE_STATUS), phase);
      first = started - phase[23:16];
      taken = epoch[c] - 150.0;
      if (first < 1 || source_start(c, first) < taken - 1000.0 || source_start(c, first - 1) > taken + 1000.0) begin
        fail("R6", $sformatf("channel %0d stored %0d input fields since the core reset, but %0d of the %0d that started came after its first output field start",
                             c, phase[23:16], started - first_source_field(c), started));
        continue;
      end
      ready = source_end(c, first + 3);
      for (int n = first; n <= first + 3; n++)
        if (field_incomplete(c, n))
          fail("bench", $sformatf("channel %0d input field %0d after the core reset is incomplete", c, n));

      // output fields from the first one after the reset
      judged = 0;
      black = 0;
      resumed = -1;
      for (int k = reference_from[c]; k <= sink_field(c) && !judged; k++) begin
        if (!field_valid[c].exists(k))
          continue;
        start = sink_start(c, k);
        if (ready >= 0 && start > ready + 1000.0) begin
          judged = 1;
          if (!field_valid[c][k])
            fail("R6", $sformatf("channel %0d output field %0d starts %0.2f us after input field %0d, the fourth stored since the core reset, ended and sends black",
                                 c, k, (start - ready) / 1000.0, first + 3));
          else
            resumed = k;
        end else if (ready < 0 || start < ready) begin
          if (field_valid[c][k])
            fail("R6", $sformatf("channel %0d output field %0d has a valid set before input field %0d, the fourth stored since the core reset, ended",
                                 c, k, first + 3));
          else
            black++;
        end
      end
      if (!judged)
        fail("R6", $sformatf("channel %0d has no output field that started after four input fields since the core reset ended", c));

      // a field that ended after the last output field start before the reset, which that start never took
      last_start = 0;
      for (int k = 0; k <= sink_field(c); k++)
        if (sink_start(c, k) < perturbed_at[c])
          last_start = sink_start(c, k);
      late = -1;
      for (int n = 0; n < first; n++)
        if (source_end(c, n) > last_start && source_end(c, n) < perturbed_at[c])
          late = n;
      if (resumed >= 0)
        note("R6", $sformatf("channel %0d: input fields %0d to %0d stored since the core reset, %0d black output fields, valid again from field %0d, %0.2f us after field %0d ended%s",
                             c, first, first + 3, black, resumed, (sink_start(c, resumed) - ready) / 1000.0, first + 3,
                             late >= 0 ? $sformatf(", and field %0d had ended after the last output field start before the reset", late) : ""));
    end
  endtask

endmodule
