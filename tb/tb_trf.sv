`timescale 1ns/1ps
// Self-checking bench of the track-road finder, run from the reference model's case files.
module tb_trf;

  // RECORDS
  localparam int MAX_RECORDS = 16384;
  localparam int REC_HIT = 1;
  localparam int REC_MASK = 2;
  localparam int REC_ROAD = 3;
  localparam int REC_APB = 4;
  localparam int REC_RESET = 5;
  localparam int REC_END = 6;
  localparam int REC_FIGURE = 7;
  localparam int REC_OPTION = 8;

  localparam int F_WRITE = 0;
  localparam int F_TIMED = 1;
  localparam int F_RACY = 2;
  localparam int F_DEPENDS = 3;
  localparam int F_CUT = 4;
  localparam int F_PULSE = 5;
  localparam int F_PROMPT = 6;
  localparam int F_NOCHECK = 7;
  localparam int F_ROADS = 8;
  localparam int F_BINS = 9;
  localparam int F_CHAIN = 10;
  localparam int F_PRESET = 11;
  localparam int F_SETTLE = 12;
  localparam int ROAD_HAS_OTHER = 320;   // road record: bits 319:192 hold the beat of the bin's other outcome

  localparam int RELEASE_CYCLE = 12;
  localparam int PULSE_CYCLES = 3;
  localparam int SLIP_CYCLES = 30;
  localparam int PROMPT_CYCLES = 4;
  localparam int APB_TIMEOUT = 400;
  localparam real PCLK_PERIOD_NS = 20.0;
  // core ready is seen high within this many core cycles plus pclk cycles after rst_n rises
  localparam int READY_CORE_CYCLES = 5;
  localparam int READY_PCLK_CYCLES = 3;
  localparam int REPORT_LIMIT = 30;

  logic [511:0] records [MAX_RECORDS];
  int hit_list[$];
  int mask_list[$];
  int road_list[$];
  int apb_list[$];
  int reset_list[$];
  int end_cycle;
  int figure_index;
  bit garbage;

  // CLOCKS
  real period_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic test_mode = 1'b1;        // high only while the first resets pulse
  int cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.14;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk runs free of clk, with an offset that is no multiple of the core period
  initial begin
    #3.3;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic         rst_n;
  logic         hit_valid;
  logic         hit_sob;
  logic [383:0] hit_data;
  logic         mask_valid;
  logic [95:0]  mask_data;
  logic         road_valid;
  logic         road_first;
  logic [127:0] road_data;
  logic         presetn;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [15:0]  paddr;
  logic [31:0]  pwdata;
  logic [3:0]   pstrb;
  logic [2:0]   pprot;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [79:0]  scan_out;

  trf_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hit_valid  (hit_valid),
    .hit_sob    (hit_sob),
    .hit_data   (hit_data),
    .mask_valid (mask_valid),
    .mask_data  (mask_data),
    .road_valid (road_valid),
    .road_first (road_first),
    .road_data  (road_data),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .pstrb      (pstrb),
    .pprot      (pprot),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    (80'd0),
    .scan_out   (scan_out)
  );

  // MISMATCH REPORTING
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) $display("MISMATCH cycle %0d: %s", cycle, text);
  endtask

  function automatic int rec_type(input int i);
    return int'(records[i][511:504]);
  endfunction

  function automatic int rec_cycle(input int i);
    return int'(records[i][503:472]);
  endfunction

  // CASE FILE
  string test_name;
  string case_dir;
  string case_file;
  bit loaded = 1'b0;

  initial begin
    int fd;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    case_file = {case_dir, "/", test_name, ".mem"};
    fd = $fopen(case_file, "r");
    if (fd == 0) begin
      $display("BENCH FAIL: no case file %s", case_file);
      $error("case file %s missing", case_file);
      $finish;
    end
    $fclose(fd);
    for (int i = 0; i < MAX_RECORDS; i++) records[i] = '0;
    $readmemh(case_file, records);
    end_cycle = -1;
    figure_index = -1;
    garbage = 1'b0;
    for (int i = 0; i < MAX_RECORDS; i++) begin
      case (rec_type(i))
        REC_HIT:    hit_list.push_back(i);
        REC_MASK:   mask_list.push_back(i);
        REC_ROAD:   road_list.push_back(i);
        REC_APB:    apb_list.push_back(i);
        REC_RESET:  reset_list.push_back(i);
        REC_FIGURE: figure_index = i;
        REC_OPTION: garbage = records[i][0];
        REC_END:    end_cycle = rec_cycle(i);
        default:    ;
      endcase
      if (rec_type(i) == REC_END) break;
    end
    if (end_cycle < 0) begin
      $display("BENCH FAIL: case file %s has no end record", case_file);
      $error("case file %s truncated", case_file);
      $finish;
    end
    $display("run %s: %0d hit beats, %0d mask words, %0d transfers, %0d road beats, %0d cycles",
             test_name, hit_list.size(), mask_list.size(), apb_list.size(), road_list.size(), end_cycle);
    loaded = 1'b1;
  end

  // CORE INPUTS, DRIVEN AT THE FALLING EDGE FOR THE CYCLE THAT FOLLOWS
  int hit_next = 0;
  int mask_next = 0;
  int reset_next = 0;
  int reset_low_until = RELEASE_CYCLE;
  int pulse_cycle = -1;
  int pulse_phase = 0;
  logic [2:0] reset_seen = '0;  // rst_n at the last three rising edges, as the core's synchronizer takes it
  realtime reset_rise = 0;      // last rise of rst_n
  logic [31:0] lfsr = 32'h1;

  function automatic logic [31:0] churn(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // Both resets pulse high once before the first clock edge, with test_mode
  // bypassing their synchronizers, so that every asynchronous clear sees a
  // falling edge even from a random start state. No clock edge falls inside
  // the pulse, so no register moves from its random start.
  initial begin
    rst_n = 1'b0;
    #0.5;
    rst_n = 1'b1;
    #0.5;
    rst_n = 1'b0;
    #0.5;
    test_mode = 1'b0;
  end

  // PHASED CORE RESETS
  // A reset or pulse with a phase falls that many 256ths of the period after the rising edge that opens
  // its cycle, away from both clock edges. The falling-edge drive below then holds it low.
  task automatic fall_after(input int phase);
    fork
      begin
        #(period_ns * phase / 256.0);
        rst_n = 1'b0;
      end
    join_none
  endtask

  always @(posedge clk) begin
    reset_seen <= {reset_seen[1:0], rst_n};
    if (loaded) begin
      if (reset_next < reset_list.size() && rec_cycle(reset_list[reset_next]) == cycle + 1
          && records[reset_list[reset_next]][39:32] != 8'd0) begin
        reset_low_until = cycle + 1 + int'(records[reset_list[reset_next]][31:0]);
        fall_after(int'(records[reset_list[reset_next]][39:32]));
        reset_next++;
      end
      if (pulse_cycle >= 0 && pulse_phase != 0 && cycle + 1 >= pulse_cycle) begin
        reset_low_until = cycle + 1 + PULSE_CYCLES;
        fall_after(pulse_phase);
        pulse_cycle = -1;
      end
    end
  end

  initial begin
    hit_valid = 1'b0;
    hit_sob = 1'b0;
    hit_data = '0;
    mask_valid = 1'b0;
    mask_data = '0;
  end

  always @(negedge clk) begin
    if (loaded) begin
      // core reset
      if (reset_next < reset_list.size() && rec_cycle(reset_list[reset_next]) <= cycle) begin
        reset_low_until = cycle + int'(records[reset_list[reset_next]][31:0]);
        reset_next++;
      end
      if (pulse_cycle >= 0 && pulse_phase == 0 && cycle >= pulse_cycle) begin
        reset_low_until = cycle + PULSE_CYCLES;
        pulse_cycle = -1;
      end
      if (rst_n !== 1'b1 && cycle >= reset_low_until) reset_rise = $realtime;
      rst_n <= (cycle >= reset_low_until);

      // hit beats
      lfsr = churn(lfsr);
      if (hit_next < hit_list.size() && rec_cycle(hit_list[hit_next]) < cycle) begin
        fail($sformatf("hit beat of cycle %0d was not driven", rec_cycle(hit_list[hit_next])));
        hit_next++;
      end
      if (hit_next < hit_list.size() && rec_cycle(hit_list[hit_next]) == cycle) begin
        hit_valid <= 1'b1;
        hit_sob <= records[hit_list[hit_next]][384];
        hit_data <= records[hit_list[hit_next]][383:0];
        hit_next++;
      end else begin
        hit_valid <= 1'b0;
        hit_sob <= garbage & lfsr[3];
        hit_data <= garbage ? {12{lfsr ^ 32'(cycle)}} : '0;
      end

      // mask words
      if (mask_next < mask_list.size() && rec_cycle(mask_list[mask_next]) == cycle) begin
        mask_valid <= 1'b1;
        mask_data <= records[mask_list[mask_next]][95:0];
        mask_next++;
      end else begin
        mask_valid <= 1'b0;
        mask_data <= garbage ? {3{lfsr}} : '0;
      end
    end
  end

  // ROAD MONITOR
  int road_next = 0;
  int roads_seen = 0;
  int second_beats = 0;
  int latency_max = -1;
  int latency_min = 1 << 30;
  int spacing_max = -1;
  int last_first_cycle = -1;
  logic [127:0] road_hold = '0;   // second beat of the last bin, 0 once a core reset has reached the registers
  logic [1:0] road_open = 2'b11;  // outcomes of the bin that its first beat matched

  function automatic string road_expected(input logic [511:0] expected, input logic [1:0] allowed);
    string text;
    text = "";
    if (allowed[0]) text = $sformatf("%b %h", expected[128], expected[127:0]);
    if (allowed[1] && expected[ROAD_HAS_OTHER])
      text = {text, allowed[0] ? " or " : "", $sformatf("%b %h", expected[128], expected[319:192])};
    return text;
  endfunction

  always @(negedge clk) begin
    if (loaded && cycle > RELEASE_CYCLE + 4) begin
      if ($isunknown(road_valid)) fail("road_valid is unknown");
      if (reset_seen[2] !== 1'b1) road_hold = '0;
      if (road_valid !== 1'b1) begin
        if (road_first !== 1'b0) fail($sformatf("road_first %b while road_valid is low", road_first));
        if (road_data !== road_hold) fail($sformatf("road_data %h between bins, expected %h", road_data, road_hold));
      end else if (road_first === 1'b0) begin
        road_hold = road_data;
      end
      while (road_next < road_list.size() && rec_cycle(road_list[road_next]) < cycle) begin
        fail($sformatf("missing road beat of bin %0d (first=%0d)",
                       int'(records[road_list[road_next]][159:136]), records[road_list[road_next]][128]));
        road_next++;
      end
      if (road_valid === 1'b1) begin
        roads_seen++;
        if (road_first === 1'b1) begin
          if (last_first_cycle >= 0 && cycle - last_first_cycle > spacing_max) spacing_max = cycle - last_first_cycle;
          last_first_cycle = cycle;
        end else if (second_beats * 2 + 1 < road_list.size()) begin
          int expected_index;
          int latency;
          expected_index = road_list[second_beats * 2 + 1];
          latency = cycle - int'(records[expected_index][191:160]);
          if (latency > latency_max) latency_max = latency;
          if (latency < latency_min) latency_min = latency;
          second_beats++;
        end
        if (road_next < road_list.size() && rec_cycle(road_list[road_next]) == cycle) begin
          logic [511:0] expected;
          logic [1:0] allowed;
          logic [1:0] matched;
          // a bin with two outcomes must give both beats of the same one
          expected = records[road_list[road_next]];
          allowed = expected[128] ? 2'b11 : road_open;
          matched = allowed & {expected[ROAD_HAS_OTHER] && road_data === expected[319:192],
                               road_data === expected[127:0]};
          if (road_first !== expected[128] || matched == 2'b00)
            fail($sformatf("bin %0d beat %0d: road_first %b road_data %h, expected %s",
                           int'(expected[159:136]), expected[128] ? 0 : 1, road_first, road_data,
                           road_expected(expected, allowed)));
          road_open = (road_first === expected[128] && matched != 2'b00) ? matched : 2'b11;
          road_next++;
        end else begin
          fail($sformatf("extra road beat: road_first %b road_data %h", road_first, road_data));
        end
      end else if (road_next < road_list.size() && rec_cycle(road_list[road_next]) == cycle) begin
        fail($sformatf("missing road beat of bin %0d (first=%0d)",
                       int'(records[road_list[road_next]][159:136]), records[road_list[road_next]][128]));
        road_next++;
      end
    end
  end

  // APB MASTER, DRIVEN AT THE FALLING EDGE OF PCLK
  bit apb_done = 1'b0;
  bit racy_ok = 1'b0;
  longint roads_sum = 0;
  longint bins_read = 0;

  initial begin
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
    #0.5;
    presetn = 1'b1;
    #0.5;
    presetn = 1'b0;
    wait (loaded);
    repeat (5) @(negedge pclk);
    presetn = 1'b1;
    foreach (apb_list[n]) transfer(records[apb_list[n]], n + 1 < apb_list.size() && records[apb_list[n + 1]][F_CHAIN]);
    apb_done = 1'b1;
  end

  // A chained transfer starts in the falling edge that ends the previous one, so psel never drops between them.
  task automatic transfer(input logic [511:0] r, input bit hold);
    logic [15:0] flags;
    int start;
    int waited;
    int shortest;
    int longest;
    bit got;
    logic [31:0] data;
    logic err;
    logic [31:0] mask;
    realtime settled;
    flags = r[15:0];
    shortest = int'(r[295:288]);
    longest = int'(r[303:296]);
    start = cycle;
    if (!flags[F_CHAIN]) begin
      repeat (int'(r[271:256])) @(negedge pclk);
      if (flags[F_TIMED] || flags[F_PROMPT]) wait (cycle >= int'(r[503:472]));
      @(negedge pclk);
      start = cycle;
      if (flags[F_PROMPT] && start > int'(r[503:472]) + PROMPT_CYCLES)
        fail($sformatf("transfer to %h started at cycle %0d, due at %0d", r[31:16], start, int'(r[503:472])));
      else if (flags[F_TIMED] && start > int'(r[503:472]) + SLIP_CYCLES)
        fail($sformatf("transfer to %h started at cycle %0d, due at %0d: the schedule slipped",
                       r[31:16], start, int'(r[503:472])));

      // resets ahead of the transfer
      if (flags[F_PRESET]) begin
        presetn = 1'b0;
        repeat (int'(r[255:240])) @(negedge pclk);
      end
      if (flags[F_SETTLE]) begin
        wait (rst_n === 1'b1);
        settled = reset_rise + READY_CORE_CYCLES * period_ns + READY_PCLK_CYCLES * PCLK_PERIOD_NS;
        if ($realtime < settled) #(settled - $realtime);
        @(negedge pclk);
      end
      if (flags[F_PRESET]) presetn = 1'b1;
    end
    if (flags[F_PULSE]) begin
      pulse_cycle = start + int'($signed(r[239:224]));
      pulse_phase = int'(r[287:280]);
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = flags[F_WRITE];
    paddr = r[31:16];
    pwdata = flags[F_WRITE] ? r[63:32] : lfsr;
    pstrb = r[67:64];
    pprot = lfsr[2:0];
    @(negedge pclk);
    penable = 1'b1;
    if (flags[F_CUT]) begin
      // APB reset in the access phase: the transfer gets no response and may or may not be performed
      racy_ok = 1'b0;
      repeat (int'(r[239:224])) @(negedge pclk);
      presetn = 1'b0;
      psel = 1'b0;
      penable = 1'b0;
      repeat (int'(r[255:240])) @(negedge pclk);
      presetn = 1'b1;
      return;
    end
    got = 1'b0;
    waited = 0;
    while (!got && waited < APB_TIMEOUT) begin
      #9.5;
      if ($isunknown(pready)) fail($sformatf("pready is unknown in a transfer to %h", r[31:16]));
      if (pready === 1'b1) begin
        got = 1'b1;
        data = prdata;
        err = pslverr;
        if (shortest && (waited + 1 < shortest || waited + 1 > longest))
          fail($sformatf("%s %h: pready in access cycle %0d, expected %0d%s", flags[F_WRITE] ? "write" : "read",
                         r[31:16], waited + 1, shortest, longest > shortest ? $sformatf(" to %0d", longest) : ""));
      end
      @(negedge pclk);
      waited++;
    end
    psel = got && hold;
    penable = 1'b0;
    if (!got) begin
      fail($sformatf("transfer to %h got no pready in %0d pclk cycles", r[31:16], APB_TIMEOUT));
      return;
    end
    if (flags[F_ROADS]) roads_sum += data;
    if (flags[F_BINS]) bins_read = data;
    if (flags[F_NOCHECK]) return;
    mask = r[223:192];
    if (flags[F_RACY]) begin
      racy_ok = !err;
      if (err && data !== 32'd0) fail($sformatf("failed transfer to %h returned prdata %h", r[31:16], data));
      if (!err && !flags[F_WRITE] && (data & mask) !== (r[127:96] & mask))
        fail($sformatf("read of %h returned %h, expected %h", r[31:16], data, r[127:96]));
      return;
    end
    if (err !== r[68]) begin
      fail($sformatf("%s %h: pslverr %b, expected %b (prdata %h)", flags[F_WRITE] ? "write" : "read",
                     r[31:16], err, r[68], data));
      return;
    end
    if (flags[F_WRITE] || err) begin
      if (data !== 32'd0) fail($sformatf("transfer to %h returned prdata %h, expected 0", r[31:16], data));
      return;
    end
    if (flags[F_DEPENDS]) begin
      if (racy_ok ? (data & mask) !== (r[191:160] & mask)
                  : (data & mask) !== (r[191:160] & mask) && (data & mask) !== (r[127:96] & mask))
        fail($sformatf("read of %h after a cut write returned %h, expected %h%s", r[31:16], data, r[191:160],
                       racy_ok ? "" : $sformatf(" or %h", r[127:96])));
      return;
    end
    if ((data & mask) < (r[127:96] & mask) || (data & mask) > (r[159:128] & mask))
      fail($sformatf("read of %h returned %h, expected %h%s (mask %h)", r[31:16], data, r[127:96],
                     r[159:128] != r[127:96] ? $sformatf(" to %h", r[159:128]) : "", mask));
  endtask

  // APB OUTPUTS BETWEEN TRANSFERS
  // Sampled 2 ns after the rising edge, away from the master's falling-edge drive.
  logic [31:0] apb_hold = '0;     // prdata of the last completed transfer
  bit ready_before = 1'b0;
  bit apb_reset_seen = 1'b0;      // nothing is judged before the first APB reset

  always @(posedge pclk) begin
    #2;
    if (loaded) begin
      if (presetn !== 1'b1) begin
        apb_hold = '0;
        ready_before = 1'b0;
        apb_reset_seen = 1'b1;
      end else if (!apb_reset_seen) begin
        ready_before = 1'b0;
      end else if (pready === 1'b1) begin
        if (ready_before) fail("pready high for more than one pclk cycle");
        apb_hold = (pslverr === 1'b1) ? '0 : prdata;
        ready_before = 1'b1;
      end else begin
        if (pready !== 1'b0) fail($sformatf("pready is %b", pready));
        if (pslverr !== 1'b0) fail($sformatf("pslverr %b without pready", pslverr));
        if (prdata !== apb_hold) fail($sformatf("prdata %h between transfers, expected %h", prdata, apb_hold));
        ready_before = 1'b0;
      end
    end
  end

  // END OF RUN AND WATCHDOG
  initial begin
    wait (loaded);
    fork
      begin
        wait (cycle >= end_cycle && apb_done);
      end
      begin
        wait (cycle >= end_cycle + 20000);
        fail("watchdog: the transfers did not finish");
      end
    join_any
    disable fork;
    if (road_next < road_list.size()) fail($sformatf("%0d road beats never came", road_list.size() - road_next));
    $display("FIGURE cycles %0d", cycle);
    if (figure_index >= 0) begin
      logic [511:0] f;
      f = records[figure_index];
      $display("FIGURE cycles_per_bin %0d", spacing_max);
      $display("FIGURE roads_tested_per_bin %0d", bins_read ? roads_sum / bins_read : 0);
      $display("FIGURE road_latency_cycles %0d", latency_max);
      $display("FIGURE road_latency_spread_cycles %0d", latency_max - latency_min);
      $display("FIGURE traffic_start_ns %0d", int'(real'(f[63:32]) * period_ns));
      $display("FIGURE traffic_end_ns %0d", int'(real'(f[95:64]) * period_ns));
    end
    if (errors) begin
      $display("BENCH FAIL: %0d mismatches in run %s", errors, test_name);
      $error("%0d mismatches", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
