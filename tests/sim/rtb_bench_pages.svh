// Page cases of the reset benches

  int errors = 0;
  int case_errors = 0;
  int cases = 0;
  string case_name;

  // report the first errors of a case and count the rest
  function automatic void fail(string message);
    errors++;
    if (case_errors++ < 3)
      $error("reset-check: error at %0.3f ns: %s: %s", $realtime, case_name, message);
  endfunction

  // clocks
  initial begin
    fork
      run_clock(clk_sys, 0.909ns, 0.2005ns);
      run_clock(clk_lp, 1.667ns, 0.7005ns);
      run_clock(nfi_clk, 1.25ns, 0.4005ns);
      run_clock(pclk, 10ns, 3.0005ns);
      run_clock(scan_clk, 10ns, 5.0005ns);
    join_none
  end

  // page contents, with a new generation for a page sent again
  function automatic logic [255:0] data_beat(int index, int generation, int beat);
    logic [63:0] word = {16'h5eed, 6'h0, 10'(index), 8'(generation), 8'h0, 16'(beat)};
    return {64'h0, word ^ 64'hffff, 64'h0, word};
  endfunction

  function automatic logic [255:0] release_header(int index);
    logic [255:0] data = '0;
    data[9:4] = index[9:4];
    data[13:12] = 2'd1;
    return data;
  endfunction

  // a beat queued for wp_in
  typedef struct {
    logic sop;
    logic [255:0] data;
    int page;
  } beat_t;
