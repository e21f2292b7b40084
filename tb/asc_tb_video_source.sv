module asc_tb_video_source #(
  parameter int SAMPLES = 1 << 18
) (
  input  logic       clk,
  output logic [9:0] data
);

  import asc_tb_pkg::*;

  // raster
  int          line_pixels = 48;
  int          active_lines = 12;
  int          vblank_lines [2] = '{2, 2};
  int          hblank = 32;
  bit          first_f = 0;
  int          fields = 0;

  // case samples
  logic [9:0]  samples [SAMPLES];

  // injected faults
  int          prot_error_field = -1;
  int          prot_error_line = -1;
  int          length_error_field = -1;
  int          length_error_line = -1;
  int          length_error_pixels = 0;
  int          length_error_extra = 0;
  int          lost_field = -1;
  int          lost_after_line = 0;
  int          lost_samples = 0;

  // pictures repeat from this field
  int          restart_field = -1;

  realtime     period = 37.037;
  realtime     start_time = -1;
  realtime     field_start_time [int];
  realtime     field_end_time [int];
  int          field;
  int          line;
  bit          in_active;

  function automatic void configure(int pixels, int lines, int vblank0, int vblank1, int blanking, bit f,
                                    int field_count, realtime start, int error_field, int error_line,
                                    realtime clock_period);
    line_pixels = pixels;
    active_lines = lines;
    vblank_lines[0] = vblank0;
    vblank_lines[1] = vblank1;
    hblank = blanking;
    first_f = f;
    fields = field_count;
    prot_error_field = error_field;
    prot_error_line = error_line;
    period = clock_period;
    start_time = start;
  endfunction

  function automatic int picture(int field_number);
    if (restart_field >= 0 && field_number >= restart_field)
      return (field_number - restart_field) % fields;
    return field_number;
  endfunction

  // drive at the falling edge, clear of the parser's rising edge
  task automatic put(logic [9:0] sample);
    @(negedge clk);
    data = sample;
  endtask

  task automatic put_trs(bit f, bit v, bit h, bit corrupt);
    logic [9:0] xy;

    xy = trs_xy(f, v, h);
    if (corrupt)
      xy[2] = ~xy[2];
    put(10'h3ff);
    put(10'h000);
    put(10'h000);
    put(xy);
  endtask

  task automatic put_line(bit f, bit v, int field_number, int line_number, int pixels, int extra, bit corrupt);
    int base;

    base = (picture(field_number) * active_lines + line_number) * 2 * line_pixels;
    put_trs(f, v, 1, 0);
    for (int i = 0; i < hblank; i++)
      put(blank_sample(i));
    put_trs(f, v, 0, corrupt);
    in_active = !v;
    for (int i = 0; i < 2 * pixels + extra; i++) begin
      put(v ? blank_sample(i) : samples[base + i % (2 * line_pixels)]);
      if (!v && i == 0 && line_number == 0)
        field_start_time[field_number] = $realtime;
    end
    in_active = 0;
  endtask

  task automatic put_field();
    bit f;
    bit video;
    int pixels;
    int extra;

    f = first_f ^ field[0];
    video = field < fields || restart_field >= 0 && field >= restart_field;
    for (int l = 0; l < vblank_lines[f]; l++) begin
      put_trs(f, 1, 1, 0);
      if (l == 0 && field > 0 && !field_end_time.exists(field - 1))
        field_end_time[field - 1] = $realtime;
      for (int i = 0; i < hblank; i++)
        put(blank_sample(i));
      put_trs(f, 1, 0, 0);
      for (int i = 0; i < 2 * line_pixels; i++)
        put(blank_sample(i));
    end
    if (!video)
      return;

    for (line = 0; line < active_lines; line++) begin
      if (field == lost_field && line == lost_after_line) begin
        for (int i = 0; i < lost_samples; i++)
          put(blank_sample(i));
        break;
      end
      pixels = field == length_error_field && line == length_error_line ? length_error_pixels : line_pixels;
      extra = field == length_error_field && line == length_error_line ? length_error_extra : 0;
      put_line(f, 0, field, line, pixels, extra, field == prot_error_field && line == prot_error_line);
    end
    field++;
  endtask

  // blanking until the start time
  initial begin
    int i;

    data = 10'h200;
    i = 1;
    while (start_time < 0 || $realtime + period < start_time - 0.0005) begin
      put(blank_sample(i));
      i++;
    end
    field = 0;
    forever
      put_field();
  end

endmodule
