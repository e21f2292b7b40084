module asc_tb_field_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  import asc_tb_pkg::*;

  typedef struct {
    logic [31:0] address;
    int          beats;
    longint      due;
    bit          error;
  } burst_t;

  logic [127:0] memory [bit [27:0]];
  realtime      written_at [bit [27:0]];

  // settings
  int          read_latency = 16;
  int          write_latency = 2;
  int          ready_percent = 100;
  realtime     r_stall_from = 0;
  realtime     r_stall_until = 0;
  realtime     w_stall_from = 0;
  realtime     w_stall_until = 0;
  bit          burst_stall_armed;
  bit          burst_stall_trial;
  int          burst_stall_region;
  int          burst_stall_beat;
  realtime     burst_stall_length;
  int          read_error_burst = -1;
  int          read_error_beat = -1;
  int          write_error_burst = -1;

  // address map
  logic [8:0]  fs_base [2];
  logic [13:0] mo_base [2];
  int          line_pixels [2];
  int          in_lines [2];
  int          out_lines [2];

  // counts since reset
  longint      cycle;
  int          aw_bursts;
  int          w_beats;
  int          ar_bursts;
  int          r_beats;
  int          error_responses;
  logic [31:0] first_error_address;
  bit          error_seen;
  int          most_outstanding_reads;

  // run totals
  int          unwritten_reads;
  logic [31:0] first_unwritten_address;
  int          total_w_beats;
  int          total_r_beats;
  int          resets_seen;

  burst_t      aw_queue [$];
  burst_t      ar_queue [$];
  int          r_held;
  int          longest_r_hold;
  burst_t      b_queue [$];
  int          w_beat;
  int          r_beat;
  bit          r_pending;
  bit          held_in_reset;

  logic        aw_waiting;
  logic [31:0] aw_waiting_address;
  logic [7:0]  aw_waiting_len;
  logic        ar_waiting;
  logic [31:0] ar_waiting_address;
  logic [7:0]  ar_waiting_len;
  logic        w_waiting;
  logic [127:0] w_waiting_data;
  logic        w_waiting_last;

  function automatic logic [127:0] peek(logic [31:0] address);
    if (memory.exists(address[31:4]))
      return memory[address[31:4]];
    return '0;
  endfunction

  function automatic realtime write_time(logic [31:0] address);
    return written_at.exists(address[31:4]) ? written_at[address[31:4]] : -1.0;
  endfunction

  function automatic int motion_beats(int channel);
    return (line_pixels[channel] + 31) / 32;
  endfunction

  function automatic bit in_stall(realtime from_time, realtime until_time);
    return $realtime >= from_time && $realtime < until_time;
  endfunction

  function automatic bit chance();
    return ready_percent >= 100 || $urandom_range(99) < ready_percent;
  endfunction

  // region codes: slots 0 and 1, motion 2 and 3
  function automatic int region(logic [31:0] address);
    for (int c = 0; c < 2; c++) begin
      if (address[31:23] == fs_base[c])
        return c;
      if (address[31:18] == mo_base[c])
        return 2 + c;
    end
    return -1;
  endfunction

  function automatic void check_burst(string kind, bit is_write, logic [31:0] address, logic [7:0] len,
                                      logic [2:0] size, logic [1:0] burst);
    int place;
    int channel;
    int line;
    int beat;
    int beats;

    beats = len + 1;
    if (size != 3'd4)
      fail("R6", $sformatf("%s burst at %h has size %0d, not 4", kind, address, size));
    if (burst != 2'd1)
      fail("R6", $sformatf("%s burst at %h has burst type %0d, not INCR", kind, address, burst));
    if (address[3:0] != 0)
      fail("R6", $sformatf("%s burst at %h is not 16-byte aligned", kind, address));
    if (address[10:0] + beats * 16 > 2048)
      fail("R6", $sformatf("%s burst at %h of %0d beats crosses a 2 KiB boundary", kind, address, beats));

    place = region(address);
    if (place < 0) begin
      fail("R9", $sformatf("%s burst at %h lies outside every field slot and motion field", kind, address));
      return;
    end

    channel = place % 2;
    if (place < 2) begin
      line = address[19:11];
      beat = address[10:4];
      if (line >= in_lines[channel])
        fail("R9", $sformatf("%s burst at %h addresses line %0d of a field of %0d lines", kind, address,
                             line, in_lines[channel]));
      if (beats != (is_write ? 4 : 8))
        fail("R1", $sformatf("%s burst at %h has %0d beats", kind, address, beats));
      if (beat % beats != 0 || beat + beats > line_pixels[channel] / 6)
        fail("R9", $sformatf("%s burst at %h runs past a line of %0d pixels", kind, address,
                             line_pixels[channel]));
    end else begin
      line = address[17:9];
      beat = address[8:4];
      if (line >= out_lines[channel])
        fail("R2", $sformatf("motion %s burst at %h addresses line %0d of %0d", kind, address, line,
                             out_lines[channel]));
      if (is_write && beats != 1)
        fail("R2", $sformatf("motion write at %h has %0d beats, not 1", address, beats));
      if (!is_write && (beats != motion_beats(channel) || beat != 0))
        fail("R2", $sformatf("motion read at %h has %0d beats from beat %0d", address, beats, beat));
      if (beat + beats > motion_beats(channel))
        fail("R2", $sformatf("motion %s burst at %h runs past its line", kind, address));
    end
  endfunction

  function automatic void check_write_beat(logic [31:0] address, logic [127:0] data);
    int place;
    int channel;
    int last_value;

    place = region(address);
    if (place < 0)
      return;
    channel = place % 2;
    if (place < 2) begin
      if (data[127:120] != 0)
        fail("R1", $sformatf("pixel beat at %h has bits 127:120 set", address));
    end else if (address[8:4] == motion_beats(channel) - 1) begin
      last_value = line_pixels[channel] - 32 * (motion_beats(channel) - 1);
      for (int k = last_value; k < 32; k++)
        if (data[4*k +: 4] != 0)
          fail("R2", $sformatf("motion beat at %h has value %0d beyond the line set", address, k));
    end
  endfunction

  // decide at the falling edge, so that every handshake of the next rising edge is known here
  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      if (held_in_reset && (awvalid || wvalid || arvalid || bready || rready))
        fail("R6", "field-store port drives a valid or ready while core is in reset");
      held_in_reset = 1;
      aw_queue.delete();
      ar_queue.delete();
      b_queue.delete();
      w_beat = 0;
      r_beat = 0;
      r_pending = 0;
      if (cycle != 0)
        resets_seen++;
      cycle = 0;
      aw_bursts = 0;
      w_beats = 0;
      ar_bursts = 0;
      r_beats = 0;
      error_responses = 0;
      error_seen = 0;
      first_error_address = 0;
      most_outstanding_reads = 0;
      r_held = 0;
      longest_r_hold = 0;
      aw_waiting = 0;
      ar_waiting = 0;
      w_waiting = 0;
      awready = 1'b1;
      arready = 1'b1;
      wready = 1'b0;
      bvalid = 1'b0;
      bresp = 2'b00;
      rvalid = 1'b0;
      rlast = 1'b0;
      rresp = 2'b00;
      rdata = '0;
    end else begin
      burst_t burst;
      logic [31:0] address;
      bit r_stalled;
      bit w_stalled;

      held_in_reset = 0;
      cycle++;
      r_stalled = in_stall(r_stall_from, r_stall_until);
      w_stalled = in_stall(w_stall_from, w_stall_until);

      // manager rules
      if (aw_waiting && (!awvalid || awaddr != aw_waiting_address || awlen != aw_waiting_len))
        fail("R6", "AWVALID or the write address changed before AWREADY");
      if (ar_waiting && (!arvalid || araddr != ar_waiting_address || arlen != ar_waiting_len))
        fail("R6", "ARVALID or the read address changed before ARREADY");
      if (w_waiting && (!wvalid || wdata != w_waiting_data || wlast != w_waiting_last))
        fail("R6", "WVALID or the write data changed before WREADY");
      if (wvalid && aw_queue.size() == 0 && !awvalid)
        fail("R6", "write data presented before its write address");
      if (wvalid && wstrb != 16'hffff)
        fail("R6", $sformatf("write strobes %h are not all set", wstrb));
      if (bvalid && !bready)
        fail("R3", "BREADY low while a write response is offered");
      // the return buffer may hold a beat off while it drains, never for a pass
      r_held = rvalid && !rready ? r_held + 1 : 0;
      if (r_held > 16)
        fail("R3", "RREADY held low for more than 16 cycles while a read beat is offered");
      if (r_held > longest_r_hold)
        longest_r_hold = r_held;

      // ready signals
      awready = aw_queue.size() < 8 && chance();
      arready = ar_queue.size() < 32 && chance();
      wready = !w_stalled && (aw_queue.size() != 0 || awvalid && awready) && chance();

      // a later read of the same region ends the trial stall, so that it stops the last burst of a line
      if (burst_stall_trial && arvalid && arready && region(araddr) == burst_stall_region
          && in_stall(r_stall_from, r_stall_until)) begin
        r_stall_until = $realtime;
        burst_stall_armed = 1;
      end

      // write address
      if (awvalid && awready) begin
        check_burst("write", 1, awaddr, awlen, awsize, awburst);
        burst.address = awaddr;
        burst.beats = awlen + 1;
        burst.due = 0;
        burst.error = aw_bursts == write_error_burst;
        aw_queue.push_back(burst);
        aw_bursts++;
      end

      // write data
      if (wvalid && wready) begin
        address = aw_queue[0].address + w_beat * 16;
        check_write_beat(address, wdata);
        memory[address[31:4]] = wdata;
        written_at[address[31:4]] = $realtime;
        w_beats++;
        total_w_beats++;
        if (wlast != (w_beat == aw_queue[0].beats - 1))
          fail("R6", $sformatf("WLAST wrong on beat %0d of the burst at %h", w_beat, aw_queue[0].address));
        w_beat++;
        if (w_beat == aw_queue[0].beats) begin
          burst = aw_queue.pop_front();
          burst.due = cycle + write_latency;
          b_queue.push_back(burst);
          w_beat = 0;
        end
      end

      // write response
      if (b_queue.size() != 0 && b_queue[0].due <= cycle) begin
        bvalid = 1'b1;
        bresp = b_queue[0].error ? 2'b10 : 2'b00;
        if (b_queue[0].error && !error_seen) begin
          error_seen = 1;
          first_error_address = b_queue[0].address;
        end
        if (bready) begin
          if (b_queue[0].error)
            error_responses++;
          void'(b_queue.pop_front());
        end
      end else begin
        bvalid = 1'b0;
      end

      // read address
      if (arvalid && arready) begin
        check_burst("read", 0, araddr, arlen, arsize, arburst);
        burst.address = araddr;
        burst.beats = arlen + 1;
        burst.due = cycle + read_latency;
        burst.error = ar_bursts == read_error_burst;
        ar_queue.push_back(burst);
        ar_bursts++;
        if (ar_queue.size() > most_outstanding_reads)
          most_outstanding_reads = ar_queue.size();
      end

      // read data, in order
      if (ar_queue.size() != 0 && ar_queue[0].due <= cycle && (!r_stalled || r_pending)) begin
        address = ar_queue[0].address + r_beat * 16;
        if (!r_pending && !memory.exists(address[31:4]) && region(address) inside {0, 1}) begin
          if (unwritten_reads == 0)
            first_unwritten_address = address;
          unwritten_reads++;
        end
        rvalid = 1'b1;
        rdata = peek(address);
        rlast = r_beat == ar_queue[0].beats - 1;
        rresp = ar_queue[0].error || r_beats == read_error_beat ? 2'b10 : 2'b00;
        if (rresp != 2'b00 && !error_seen) begin
          error_seen = 1;
          first_error_address = ar_queue[0].address;
        end
        r_pending = !rready;
        if (rready) begin
          if (rresp != 2'b00)
            error_responses++;
          r_beats++;
          total_r_beats++;
          r_beat++;
          // stall inside a burst, so that a pass stops inside a line
          if (burst_stall_armed && region(ar_queue[0].address) == burst_stall_region && r_beat == burst_stall_beat
              && r_beat < ar_queue[0].beats) begin
            burst_stall_armed = 0;
            r_stall_from = $realtime;
            r_stall_until = $realtime + burst_stall_length;
          end
          if (r_beat == ar_queue[0].beats) begin
            void'(ar_queue.pop_front());
            r_beat = 0;
          end
        end
      end else begin
        rvalid = 1'b0;
        r_pending = 0;
      end

      aw_waiting = awvalid && !awready;
      aw_waiting_address = awaddr;
      aw_waiting_len = awlen;
      ar_waiting = arvalid && !arready;
      ar_waiting_address = araddr;
      ar_waiting_len = arlen;
      w_waiting = wvalid && !wready;
      w_waiting_data = wdata;
      w_waiting_last = wlast;
    end
  end

endmodule
