module asc_tb_video_sink #(
  parameter int CHANNEL = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [9:0] data
);

  import asc_tb_pkg::*;

  localparam int SAMPLES = 1 << 18;
  localparam int LINES = 1 << 14;
  localparam int OLD = 0;
  localparam int NEW = 1;
  localparam int COMPUTED = 2;

  // raster
  int          line_pixels = 720;
  int          hblank = 268;
  int          vblank [2] = '{19, 20};
  int          out_lines = 243;

  // expected lines
  logic [9:0]  expected_old [SAMPLES];
  logic [9:0]  expected_new [SAMPLES];
  logic [31:0] line_record [LINES];
  bit          new_loaded;
  int          case_lines;
  int          field_case [int];
  logic [9:0]  computed [longint];
  bit          field_computed [int];
  bit          allow_blank_lines;
  bit          allow_partial_lines;
  bit          measuring;

  // position in the raster
  int          field = -1;
  int          fields_since_reset;
  bit          field_f;
  int          line;
  int          active_line;
  int          vblank_seen;
  bit          line_v;
  bit          in_active;
  bit          synced;
  bit          resyncing;
  bit          resynced;
  bit          last_v;
  logic [9:0]  recent [3];
  logic [9:0]  samples [$];
  realtime     field_start_time [int];
  realtime     period = 37.037;

  // results
  int          fields_seen;
  int          lines_checked;
  int          lines_matched;
  int          lines_matched_new;
  int          lines_blank;
  int          lines_partial;
  int          lines_wrong;
  int          lines_unchecked;
  int          structure_errors;
  longint      valid_samples;
  longint      active_samples;
  bit          new_seen;

  // samples shown in each checked line: all of them, a prefix, or -1 for a wrong line
  int          shown_in [longint];

  function automatic void configure(int pixels, int blanking, int vblank0, int vblank1, int lines,
                                    realtime clock_period);
    line_pixels = pixels;
    hblank = blanking;
    vblank[0] = vblank0;
    vblank[1] = vblank1;
    out_lines = lines;
    case_lines = lines;
    period = clock_period;
  endfunction

  // a raster committed while the formatter runs cuts the field in progress, so the check starts again at
  // the next field start
  function automatic void resync();
    resyncing = 1;
    last_v = 1;
    synced = 0;
    in_active = 0;
    samples.delete();
  endfunction

  function automatic longint key(int field_number, int line_number, int sample);
    return (longint'(field_number) << 24) | (longint'(line_number) << 12) | longint'(sample);
  endfunction

  function automatic void structure(string text);
    structure_errors++;
    fail("output", $sformatf("channel %0d field %0d line %0d: %s", CHANNEL, field, line, text));
  endfunction

  function automatic logic [9:0] expected_sample(int source, int base, int sample);
    case (source)
      OLD: return expected_old[base + sample];
      NEW: return expected_new[base + sample];
      default: return computed.exists(key(field, active_line, sample)) ? computed[key(field, active_line, sample)]
                                                                          : 10'h3ff;
    endcase
  endfunction

  // matching prefix length
  function automatic int prefix(int source, int base);
    int n;

    n = 0;
    while (n < samples.size() && samples[n] == expected_sample(source, base, n))
      n++;
    return n;
  endfunction

  function automatic bit blank_from(int start);
    for (int i = start; i < samples.size(); i++)
      if (samples[i] != blank_sample(i))
        return 0;
    return 1;
  endfunction

  function automatic void check_range();
    for (int i = 0; i < samples.size(); i++) begin
      if (i % 2 == 0 && (samples[i] < 64 || samples[i] > 960))
        structure($sformatf("chroma sample %0d is %h, outside the coding range", i, samples[i]));
      if (i % 2 == 1 && (samples[i] < 64 || samples[i] > 940))
        structure($sformatf("luma sample %0d is %h, outside the coding range", i, samples[i]));
    end
  endfunction

  function automatic void check_active_line();
    int total;
    int base;
    int index;
    logic [31:0] record;
    int use_set;
    int length_old;
    int length_new;
    int shown;
    int source;
    string origin;

    total = 2 * line_pixels;
    check_range();
    if (measuring)
      active_samples += total;

    length_old = 0;
    length_new = 0;
    record = 0;
    if (field_case.exists(field)) begin
      index = field_case[field] * case_lines + active_line;
      base = index * total;
      record = line_record[index];
      use_set = record[14:13];
      if (use_set != 1)
        length_old = prefix(OLD, base);
      if (use_set != 0 && new_loaded)
        length_new = prefix(NEW, base);
      origin = $sformatf("case field %0d", field_case[field]);
    end else if (field_computed.exists(field)) begin
      base = 0;
      length_old = prefix(COMPUTED, 0);
      origin = "bench reference";
    end else begin
      lines_unchecked++;
      return;
    end
    lines_checked++;

    if (length_old == total || length_new == total) begin
      if (length_new == total && length_old != total) begin
        lines_matched_new++;
        if (record[7])
          new_seen = 1;
      end else begin
        lines_matched++;
        if (record[7] && new_seen && length_new != total)
          fail("R7", $sformatf("channel %0d field %0d line %0d uses the old set after a line used the new one",
                               CHANNEL, field, active_line));
      end
      if (measuring)
        valid_samples += total;
      shown_in[key(field, active_line, 0)] = total;
      return;
    end

    if (blank_from(0)) begin
      lines_blank++;
      shown_in[key(field, active_line, 0)] = 0;
      if (!allow_blank_lines)
        fail("R9", $sformatf("channel %0d field %0d line %0d (%s) is blank where samples were due", CHANNEL,
                             field, active_line, origin));
      return;
    end

    shown = length_old > length_new ? length_old : length_new;
    if (blank_from(shown)) begin
      lines_partial++;
      shown_in[key(field, active_line, 0)] = shown;
      if (measuring)
        valid_samples += shown;
      if (!allow_partial_lines)
        fail("R4", $sformatf("channel %0d field %0d line %0d (%s) ends in blanking after %0d of %0d samples",
                             CHANNEL, field, active_line, origin, shown, total));
      return;
    end

    lines_wrong++;
    shown_in[key(field, active_line, 0)] = -1;
    source = length_new > length_old ? NEW : field_case.exists(field) ? OLD : COMPUTED;
    fail(record[7] ? "R7" : "R5",
         $sformatf("channel %0d field %0d line %0d (%s) samples from %0d are %h %h %h %h, expected %h %h %h %h%s",
                   CHANNEL, field, active_line, origin, shown, samples[shown], samples[shown + 1], samples[shown + 2],
                   samples[shown + 3], expected_sample(source, base, shown), expected_sample(source, base, shown + 1),
                   expected_sample(source, base, shown + 2), expected_sample(source, base, shown + 3),
                   use_set_text(record)));
  endfunction

  function automatic string use_set_text(logic [31:0] record);
    if (!field_case.exists(field))
      return "";
    return $sformatf(" (set %0d, n %0d/%0d%s)", record[6:0], record[9:8], record[11:10],
                     record[12] ? ", black" : "");
  endfunction

  // the buffer still ends in the first three words of the EAV
  function automatic void end_of_line();
    int count;

    count = samples.size() - 3;
    repeat (3)
      void'(samples.pop_back());
    if (line_v) begin
      if (count != 2 * line_pixels)
        structure($sformatf("blanking line of %0d samples where %0d were due", count, 2 * line_pixels));
      else if (!blank_from(0))
        structure("vertical blanking line carries samples other than blanking");
      return;
    end
    if (count != 2 * line_pixels)
      structure($sformatf("%0d active samples where %0d were due", count, 2 * line_pixels));
    else
      check_active_line();
    active_line++;
  endfunction

  function automatic void start_of_field(bit f);
    if (fields_since_reset > 0) begin
      if (f == field_f)
        structure("two fields in a row with the same F");
      if (active_line != out_lines)
        structure($sformatf("field had %0d active lines where %0d were due", active_line, out_lines));
    end else if (f != 0 && !resynced) begin
      structure("first field after the formatter reset has F = 1");
    end
    field++;
    fields_seen++;
    fields_since_reset++;
    field_f = f;
    field_start_time[field] = $realtime - 3.5 * period;
    active_line = 0;
    vblank_seen = 0;
    line = 0;
  endfunction

  function automatic void code(logic [9:0] xy);
    bit f;
    bit v;
    bit h;

    f = xy[8];
    v = xy[7];
    h = xy[6];
    if (!trs_xy_ok(xy)) begin
      structure($sformatf("timing reference code %h has wrong protection bits", xy));
      return;
    end

    if (resyncing) begin
      if (!h)
        return;
      if (!v || last_v) begin
        last_v = v;
        return;
      end
      resyncing = 0;
      resynced = 1;
      fields_since_reset = 0;
    end

    if (!synced && !(h && v))
      structure("the formatter did not start at the first line of a field");

    if (h) begin
      if (in_active && synced)
        end_of_line();
      in_active = 0;
      if (v && (!synced || !line_v)) begin
        start_of_field(f);
      end else begin
        line++;
        if (f != field_f)
          structure("F changed inside a field");
      end
      if (v) begin
        vblank_seen++;
        if (vblank_seen > vblank[f])
          structure($sformatf("more than %0d vertical blanking lines", vblank[f]));
      end else if (line_v && vblank_seen != vblank[f]) begin
        structure($sformatf("%0d vertical blanking lines where %0d were due", vblank_seen, vblank[f]));
      end
      line_v = v;
      synced = 1;
      samples.delete();
    end else if (synced) begin
      if (v != line_v || f != field_f)
        structure("SAV disagrees with its EAV");
      if (samples.size() != hblank + 3)
        structure($sformatf("%0d blanking samples between EAV and SAV where %0d were due", samples.size() - 3,
                            hblank));
      else
        for (int i = 0; i < hblank; i++)
          if (samples[i] != blank_sample(i)) begin
            structure($sformatf("horizontal blanking sample %0d is %h", i, samples[i]));
            break;
          end
      samples.delete();
      in_active = 1;
    end
  endfunction

  // sample at the falling edge, clear of the formatter's rising edge
  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced = 0;
      resyncing = 0;
      resynced = 0;
      in_active = 0;
      fields_since_reset = 0;
      recent = '{default: 10'h0};
      samples.delete();
    end else begin
      if (recent[0] == 10'h3ff && recent[1] == 10'h000 && recent[2] == 10'h000)
        code(data);
      else if (synced)
        samples.push_back(data);
      recent[0] = recent[1];
      recent[1] = recent[2];
      recent[2] = data;
    end
  end

endmodule
