package asc_tb_pkg;

  int errors;
  int printed;

  function automatic void fail(string finding, string text);
    errors++;
    if (printed < 60) begin
      printed++;
      $display("%12.1f ns  %s error: %s", $realtime, finding, text);
    end
  endfunction

  function automatic void note(string finding, string text);
    $display("%12.1f ns  %s %s", $realtime, finding, text);
  endfunction

  // XY word of a code
  function automatic logic [9:0] trs_xy(bit f, bit v, bit h);
    return {1'b1, f, v, h, v ^ h, f ^ h, f ^ v, f ^ v ^ h, 2'b00};
  endfunction

  function automatic bit trs_xy_ok(logic [9:0] xy);
    return xy == trs_xy(xy[8], xy[7], xy[6]);
  endfunction

  // blanking, chroma first
  function automatic logic [9:0] blank_sample(int i);
    return i % 2 == 0 ? 10'h200 : 10'h040;
  endfunction

endpackage
