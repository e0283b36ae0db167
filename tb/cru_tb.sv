// Self-checking top-level testbench of cru_top
module cru_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ROUNDS = 9;
  localparam int JOB_CYCLE_LIMIT = 17000;
  // The model times every pass to the cycle. A lost multiplier slot costs at least three (nine in the
  // tail unit), so we allow two either way.
  localparam int CYCLE_TOLERANCE = 2;
  localparam int CORE_RESET_MIN = 16;
  localparam int FAB_RESET_MIN = 4;
  localparam real FAB_PERIOD = 2.5;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_IRQ = 8'h0C;
  localparam logic [7:0] REG_BIST0 = 8'h10;
  localparam logic [7:0] REG_BIST1 = 8'h14;
  localparam logic [7:0] REG_BIST2 = 8'h18;
  localparam logic [31:0] ID_VALUE = 32'h4352_5531;

  localparam int STALE_BIT = 23;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // Job states
  localparam int QUEUED = 0;
  localparam int LOADING = 1;
  localparam int WAITING = 2;
  localparam int RUNNING = 3;
  localparam int RESULTS = 4;
  localparam int FAILED = 5;
  localparam int DONE = 6;
  localparam int ABORTED = 7;

  // Ports
  logic         core_clk;
  logic         fab_clk;
  logic         core_rst_n;
  logic         fab_rst_n;
  logic         ld_valid;
  logic         ld_first;
  logic         ld_last;
  logic         ld_ready;
  logic [255:0] ld_data;
  logic         res_valid;
  logic         res_first;
  logic         res_last;
  logic         res_ready;
  logic [255:0] res_data;
  logic         rs_valid;
  logic         rs_first;
  logic         rs_ready;
  logic [127:0] rs_data;
  logic         ch_valid;
  logic         ch_ready;
  logic [127:0] ch_data;
  logic         ahb_hsel;
  logic         ahb_hwrite;
  logic         ahb_hready;
  logic [7:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic [31:0]  ahb_hrdata;
  logic         test_mode;
  logic         scan_en;
  logic         mbist_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;
  logic         mbist_done;
  logic         mbist_fail;

  cru_top dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .ld_valid      (ld_valid),
    .ld_first      (ld_first),
    .ld_last       (ld_last),
    .ld_ready      (ld_ready),
    .ld_data       (ld_data),
    .res_valid     (res_valid),
    .res_first     (res_first),
    .res_last      (res_last),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .rs_valid      (rs_valid),
    .rs_first      (rs_first),
    .rs_ready      (rs_ready),
    .rs_data       (rs_data),
    .ch_valid      (ch_valid),
    .ch_ready      (ch_ready),
    .ch_data       (ch_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .mbist_en      (mbist_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // Bookkeeping
  int errors;
  string test_name;
  real core_period;

  function automatic void stop_failed(string reason);
    $display("ERROR at %0.3f ns: %s", $realtime, reason);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // A run that has gone wrong this often is stopped, so a broken design costs little time
  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 40) begin
      stop_failed("too many errors");
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // Job vectors
  class JobCase;
    string name;
    int count;
    int beats;
    bit first[];
    bit last[];
    logic [255:0] data[];
    int rounds;
    logic [127:0] challenge[];
    logic [127:0] sum0[];
    logic [127:0] sum2[];
    logic [255:0] status;
    int results;
    logic [255:0] result[];
    int cycles;
    int latency[];
    int error_beat;
  endclass

  JobCase case_cache[string];

  function automatic bit expect_key(int fd, string key);
    string word;
    int n;
    n = $fscanf(fd, "%s", word);
    return n == 1 && word == key;
  endfunction

  function automatic JobCase read_case(string name);
    JobCase kase;
    string path;
    string line;
    int fd;
    int n;
    int flag_first;
    int flag_last;
    int count;
    bit ok;
    int expected_last;

    path = {"tests/cases/", name, ".txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return null;
    end
    kase = new;
    kase.name = name;
    ok = 1;
    n = $fgets(line, fd);

    ok &= expect_key(fd, "claims");
    n = $fscanf(fd, "%d", kase.count);
    ok &= expect_key(fd, "beats");
    n = $fscanf(fd, "%d", kase.beats);
    kase.first = new[kase.beats];
    kase.last = new[kase.beats];
    kase.data = new[kase.beats];
    for (int i = 0; i < kase.beats; i++) begin
      ok &= expect_key(fd, "L");
      n = $fscanf(fd, "%d %d %h", flag_first, flag_last, kase.data[i]);
      ok &= n == 3;
      kase.first[i] = flag_first[0];
      kase.last[i] = flag_last[0];
    end

    ok &= expect_key(fd, "rounds");
    n = $fscanf(fd, "%d", kase.rounds);
    kase.challenge = new[kase.rounds];
    kase.sum0 = new[kase.rounds];
    kase.sum2 = new[kase.rounds];
    for (int k = 0; k < kase.rounds; k++) begin
      ok &= expect_key(fd, "R");
      n = $fscanf(fd, "%h %h %h", kase.challenge[k], kase.sum0[k], kase.sum2[k]);
      ok &= n == 3;
    end

    ok &= expect_key(fd, "status");
    n = $fscanf(fd, "%h", kase.status);
    ok &= expect_key(fd, "results");
    n = $fscanf(fd, "%d", kase.results);
    kase.result = new[kase.results];
    for (int i = 0; i < kase.results; i++) begin
      ok &= expect_key(fd, "D");
      n = $fscanf(fd, "%h", kase.result[i]);
      ok &= n == 1;
    end
    ok &= expect_key(fd, "cycles");
    n = $fscanf(fd, "%d", kase.cycles);
    ok &= n == 1;
    ok &= expect_key(fd, "latency");
    n = $fscanf(fd, "%d", count);
    ok &= n == 1 && count == (kase.rounds > 0 ? kase.rounds + 1 : 0);
    kase.latency = new[count];
    for (int i = 0; i < count; i++) begin
      n = $fscanf(fd, "%d", kase.latency[i]);
      ok &= n == 1;
    end
    ok &= expect_key(fd, "end");
    $fclose(fd);
    if (!ok) begin
      fail($sformatf("%s is malformed", path));
      return null;
    end

    // Where the load goes wrong, by the stream rules
    kase.error_beat = -1;
    expected_last = 262 * kase.count;
    if (kase.count == 0 || kase.count > 8) begin
      kase.error_beat = 0;
    end else begin
      for (int i = 1; i < kase.beats; i++) begin
        if (kase.first[i] || (kase.last[i] && i != expected_last) || (i == expected_last && !kase.last[i])) begin
          kase.error_beat = i;
          break;
        end
      end
    end
    if ((kase.error_beat >= 0) != (kase.rounds == 0) || (kase.error_beat < 0 && kase.beats != expected_last + 1)) begin
      fail($sformatf("%s disagrees with the stream rules", path));
    end
    return kase;
  endfunction

  function automatic JobCase get_case(string name);
    if (!case_cache.exists(name)) begin
      case_cache[name] = read_case(name);
    end
    return case_cache[name];
  endfunction

  function automatic logic [127:0] tag_bits(logic [3:0] tag);
    logic [127:0] word;
    word = '0;
    for (int t = 0; t < 4; t++) begin
      word[32 * t + 31] = tag[t];
    end
    return word;
  endfunction

  function automatic logic [3:0] tag_of(logic [127:0] word);
    return {word[127], word[95], word[63], word[31]};
  endfunction

  function automatic logic [127:0] lanes_of(logic [127:0] word);
    return word & ~tag_bits(4'hF);
  endfunction

  // Jobs as the bench sees them
  class Job;
    int id;
    JobCase kase;
    int state;
    logic [3:0] tag;
    int rs_index;
    int awaiting;
    int await_cycle;
    int rounds_done;
    int res_index;
    bit stale;
    bit timed;
    int start_cycle;
    int end_cycle;
    int wait_cycles;
    int dropped_offers;
    int round_mark;
    int timed_rounds;
    int chal_min;
    int chal_max;
    int hold_round;
    int number;
    int error_cycle;
  endclass

  Job jobs[int];
  Job first_job;
  int next_job_id;
  int live[$];

  typedef struct {
    bit first;
    bit last;
    logic [255:0] data;
    int job_id;
    int index;
  } beat_t;

  typedef struct {
    logic [127:0] data;
    int not_before;
  } chal_t;

  beat_t ld_queue[$];
  chal_t ch_queue[$];

  // Models of what the ports and registers must show
  int cycle;
  bit enable_model;
  bit irq_en_model;
  logic [3:0] tag_model;
  bit done_model;
  bit done_unknown;
  int done_events;
  int done_seen;
  int jobs_ended;
  logic [2:0] error_model;
  bit stale_model;
  int ld_hold_job;
  int idle_since;

  // Stimulus settings of a run
  int chal_min_default;
  int chal_max_default;
  int ld_gap_max;
  int rs_ready_percent;
  int res_ready_percent;
  bit res_park;
  int res_allow;
  bit noise;
  int stall_limit;

  // Core-domain observation
  int core_reset_edges;
  int core_since_release;
  bit core_started;
  int mbist_off_cycle;
  int bist_cycles;
  logic [95:0] bist_fail_model;
  bit prev_rs_stall;
  logic [127:0] prev_rs_data;
  logic prev_rs_first;
  bit prev_res_stall;
  logic [255:0] prev_res_data;
  logic prev_res_first;
  logic prev_res_last;
  int ld_gap;
  int ld_stall_cycles;
  int progress_cycle;
  real status_accept_time;

  function automatic Job running_job();
    foreach (live[i]) begin
      if (jobs[live[i]].state == RUNNING || jobs[live[i]].state == WAITING) begin
        return jobs[live[i]];
      end
    end
    return null;
  endfunction

  function automatic void schedule_challenge(Job job, int round, int delay);
    chal_t entry;
    entry.data = job.kase.challenge[round - 1] | tag_bits(job.tag);
    entry.not_before = cycle + delay;
    ch_queue.push_back(entry);
  endfunction

  function automatic void start_job(Job job);
    job.state = RUNNING;
    job.tag = tag_model;
    job.round_mark = cycle;
    progress_cycle = cycle;
  endfunction

  // Latency of round k (1 to 9) up to the first cycle of s_k(0), and of the status beat after r_9
  function automatic void check_latency(Job job);
    int k;
    int measured;
    k = job.timed_rounds;
    job.timed_rounds++;
    measured = cycle - job.round_mark;
    if (k == 0 && !job.timed) begin
      return;
    end
    if (measured > job.kase.latency[k] + CYCLE_TOLERANCE
        || measured < job.kase.latency[k] - CYCLE_TOLERANCE) begin
      fail($sformatf("job %0d (%s) %s after %0d cycles, model %0d", job.id, job.kase.name,
                     (k < ROUNDS) ? $sformatf("s_%0d(0)", k + 1) : "status beat", measured, job.kase.latency[k]));
    end
  endfunction

  // Job cycles against the model. A challenge offered and dropped while r_k is awaited adds a cycle to the figure.
  function automatic void check_cycles(Job job);
    int figure;
    int expected;
    figure = job.end_cycle - job.start_cycle - job.wait_cycles;
    expected = job.kase.cycles + job.dropped_offers;
    if (figure > expected + CYCLE_TOLERANCE || figure < expected - CYCLE_TOLERANCE) begin
      fail($sformatf("job %0d (%s) takes %0d cycles, model %0d", job.id, job.kase.name, figure, expected));
    end
  endfunction

  function automatic void abort_jobs();
    foreach (live[i]) begin
      jobs[live[i]].state = ABORTED;
    end
    live.delete();
    ld_hold_job = 0;
    jobs_ended = 0;
    error_model = '0;
    stale_model = 0;
    idle_since = cycle;
  endfunction

  function automatic int pick(int low, int high);
    return (high > low) ? low + int'($urandom_range(high - low)) : low;
  endfunction

  // Core clock edge: every core port is sampled here and driven just after
  always @(posedge core_clk) begin : core_edge
    bit in_reset;
    bit ld_fire;
    bit rs_fire;
    bit res_fire;
    bit ch_fire;
    bit awaited;
    Job run;
    Job head;
    bit expecting;
    beat_t beat;
    logic [255:0] expected;
    bit expected_first;
    bit expected_last;
    int nbeats;

    cycle++;
    in_reset = !core_rst_n;
    if (in_reset) begin
      core_reset_edges++;
      core_since_release = 0;
      if (core_reset_edges == 1) begin
        abort_jobs();
      end
    end else begin
      core_reset_edges = 0;
      core_since_release++;
      core_started = 1;
    end

    // ch_ready and rs_valid are registers, so a beat can still pass at the first edge in reset
    ld_fire = !in_reset && ld_valid && ld_ready;
    rs_fire = core_reset_edges <= 1 && rs_valid && rs_ready;
    res_fire = !in_reset && res_valid && res_ready;
    ch_fire = core_reset_edges <= 1 && ch_valid && ch_ready;

    // Quiet ports while in reset. A reset that is low from time zero has no falling edge, so from
    // a random start the synchronizer clears only at the first clock edge, and every check then
    // waits one edge more.
    if (in_reset && core_reset_edges >= (core_started ? 1 : 2)) begin
      if (ld_ready !== 1'b0) fail("ld_ready high during core reset");
      if (res_valid !== 1'b0) fail("res_valid high during core reset");
    end
    if (in_reset && core_reset_edges >= (core_started ? 2 : 3)) begin
      if (rs_valid !== 1'b0) fail("rs_valid high after the first edge of a core reset");
      if (ch_ready !== 1'b0) fail("ch_ready high after the first edge of a core reset");
    end

    if (!in_reset && core_since_release > 8) begin
      if (ch_ready !== 1'b1) fail("ch_ready low outside core reset");
      if (bist_fail_model == '0 && mbist_fail !== 1'b0) fail("mbist_fail set");
      if (!mbist_en && cycle - mbist_off_cycle > 8 && mbist_done !== 1'b0) fail("mbist_done high without mbist_en");
    end
    if (mbist_en && ld_ready !== 1'b0) fail("ld_ready high during memory BIST");

    // Streams hold while stalled
    if (!in_reset && prev_rs_stall) begin
      if (rs_valid !== 1'b1) fail("rs_valid withdrawn before rs_ready");
      else if (rs_data !== prev_rs_data || rs_first !== prev_rs_first) fail("round sum changed while stalled");
    end
    if (!in_reset && prev_res_stall) begin
      if (res_valid !== 1'b1) fail("res_valid withdrawn before res_ready");
      else if (res_data !== prev_res_data || res_first !== prev_res_first || res_last !== prev_res_last) begin
        fail("result beat changed while stalled");
      end
    end
    prev_rs_stall = !in_reset && rs_valid && !rs_ready;
    prev_rs_data = rs_data;
    prev_rs_first = rs_first;
    prev_res_stall = !in_reset && res_valid && !res_ready;
    prev_res_data = res_data;
    prev_res_first = res_first;
    prev_res_last = res_last;

    // Load held off while a job runs, open while idle
    if (!in_reset && ld_hold_job != 0 && ld_ready !== 1'b0) begin
      fail($sformatf("ld_ready high while job %0d runs", ld_hold_job));
    end
    if (!in_reset && core_since_release > 8 && live.size() == 0 && cycle - idle_since > 8 && !mbist_en
        && cycle - mbist_off_cycle > 8 && ld_ready !== 1'b1) begin
      fail("ld_ready low while idle");
    end
    if (ld_valid && !ld_ready && !in_reset && live.size() > 0 && jobs[live[live.size() - 1]].state == LOADING) begin
      ld_stall_cycles++;
      if (ld_stall_cycles == 64) fail("load stalled for 64 cycles inside a load");
    end else begin
      ld_stall_cycles = 0;
    end

    run = running_job();

    // Cycle figure: challenge waits and output stalls are not counted
    if (run != null && run.timed && run.state == RUNNING) begin
      if ((run.awaiting != 0 && !ch_valid) || (rs_valid && !rs_ready) || (res_valid && !res_ready)) begin
        run.wait_cycles++;
      end
    end
    if (live.size() > 0 && jobs[live[0]].state == RESULTS && jobs[live[0]].timed) begin
      if ((rs_valid && !rs_ready) || (res_valid && !res_ready)) begin
        jobs[live[0]].wait_cycles++;
      end
    end

    // Load beats
    if (ld_fire) begin
      beat = ld_queue.pop_front();
      progress_cycle = cycle;
      if (beat.job_id != 0) begin
        Job job;
        job = jobs[beat.job_id];
        if (beat.index == 0) begin
          if (job.state != QUEUED) fail("bench: header of a used job");
          job.state = LOADING;
          live.push_back(job.id);
          stale_model = 0;
          if (job.kase.error_beat == 0) begin
            job.state = FAILED;
            job.error_cycle = cycle;
          end
        end else if (job.state == LOADING) begin
          if (beat.index == job.kase.error_beat) begin
            job.state = FAILED;
            job.error_cycle = cycle;
          end else if (job.kase.error_beat < 0 && beat.index == job.kase.beats - 1) begin
            ld_hold_job = job.id;
            job.start_cycle = cycle;
            job.timed = enable_model;
            job.state = WAITING;
            if (enable_model) begin
              start_job(job);
            end
          end
        end
      end
    end

    run = running_job();
    if (run != null && run.state == WAITING && enable_model) begin
      start_job(run);
    end

    // Round sums
    if (!in_reset && rs_valid && run != null && run.state == RUNNING && run.awaiting == 0 && run.rs_index % 2 == 0
        && run.timed_rounds == run.rs_index / 2 && run.rs_index < 2 * ROUNDS) begin
      check_latency(run);
    end
    if (!in_reset && rs_valid) begin
      if (run == null || run.state != RUNNING) fail("rs_valid with no running job");
      else if (run.awaiting != 0) fail($sformatf("rs_valid while r_%0d is awaited", run.awaiting));
      else if (run.rs_index >= 2 * ROUNDS) fail("rs_valid after the last round");
    end
    if (rs_fire && run != null && run.state == RUNNING && run.awaiting == 0 && run.rs_index < 2 * ROUNDS) begin
      int k;
      logic [127:0] sum;
      k = run.rs_index / 2;
      sum = (run.rs_index % 2 == 0) ? run.kase.sum0[k] : run.kase.sum2[k];
      sum = sum | tag_bits(run.tag);
      if (rs_data !== sum) begin
        fail($sformatf("job %0d (%s) s_%0d(%0d): got %h, expected %h", run.id, run.kase.name, k + 1,
                       2 * (run.rs_index % 2), rs_data, sum));
      end
      if (rs_first !== (run.rs_index == 0)) begin
        fail($sformatf("job %0d s_%0d: rs_first = %b", run.id, k + 1, rs_first));
      end
      run.rs_index++;
      progress_cycle = cycle;
      if (run.rs_index % 2 == 0) begin
        run.awaiting = k + 1;
        run.await_cycle = cycle;
        if (run.hold_round != k + 1) begin
          schedule_challenge(run, k + 1, pick(run.chal_min, run.chal_max));
        end
      end
    end

    // Challenges: used when awaited with the job's tag, dropped otherwise. r_k is awaited from the
    // edge after s_k(2) is taken. One taken at the first edge of a core reset goes with the aborted
    // job and is not reported as stale.
    if (ch_fire && ch_queue.size() > 0) begin
      void'(ch_queue.pop_front());
    end
    awaited = run != null && run.state == RUNNING && run.awaiting != 0 && cycle > run.await_cycle;
    if (ch_fire && !in_reset) begin
      if (awaited && tag_of(ch_data) == run.tag) begin
        if (lanes_of(ch_data) !== run.kase.challenge[run.awaiting - 1]) begin
          fail("bench: a challenge other than the job's own would be used");
        end
        run.awaiting = 0;
        run.round_mark = cycle;
        run.rounds_done++;
        progress_cycle = cycle;
        if (run.rounds_done == ROUNDS) begin
          run.state = RESULTS;
        end
      end else begin
        stale_model = 1;
        foreach (live[i]) begin
          jobs[live[i]].stale = 1;
        end
        if (awaited) begin
          run.dropped_offers++;
        end
      end
    end

    // Results, in job order
    head = (live.size() > 0) ? jobs[live[0]] : null;
    expecting = head != null && (head.state == RESULTS || head.state == FAILED);
    if (!in_reset && res_valid && !expecting) begin
      fail("res_valid with no ended job");
    end
    if (!in_reset && res_valid && expecting && head.state == RESULTS && head.res_index == 0
        && head.timed_rounds == ROUNDS) begin
      check_latency(head);
    end
    if (!in_reset && expecting && head.state == FAILED && head.res_index == 0 && cycle > head.error_cycle
        && ld_ready !== 1'b0) begin
      fail($sformatf("ld_ready high while the status beat of job %0d (%s) is pending", head.id, head.kase.name));
    end
    if (!in_reset && expecting && head.state == FAILED && head.res_index == 0 && !res_valid
        && cycle - head.error_cycle == 32) begin
      fail($sformatf("job %0d (%s): no status beat 32 cycles after the load error", head.id, head.kase.name));
    end
    if (res_fire && expecting) begin
      nbeats = 1 + head.kase.results;
      if (head.res_index == 0) begin
        head.number = (jobs_ended + 1) & 16'hFFFF;
        expected = head.kase.status | 256'(head.number);
        expected[STALE_BIT] = head.stale;
        expected_first = 1;
      end else begin
        expected = head.kase.result[head.res_index - 1];
        expected_first = 0;
      end
      expected_last = head.res_index == nbeats - 1;
      if (res_data !== expected) begin
        fail($sformatf("job %0d (%s) result beat %0d: got %h, expected %h", head.id, head.kase.name,
                       head.res_index, res_data, expected));
      end
      if (res_first !== expected_first || res_last !== expected_last) begin
        fail($sformatf("job %0d result beat %0d: res_first %b res_last %b", head.id, head.res_index,
                       res_first, res_last));
      end
      if (head.res_index == 0) begin
        jobs_ended++;
        done_events++;
        error_model = head.kase.status[22:20];
        status_accept_time = $realtime;
      end
      head.res_index++;
      progress_cycle = cycle;
      if (res_allow > 0) begin
        res_allow--;
      end
      if (head.res_index == nbeats) begin
        if (ld_hold_job == head.id) begin
          ld_hold_job = 0;
        end
        head.state = DONE;
        head.end_cycle = cycle;
        if (head.timed && head.kase.rounds > 0) begin
          check_cycles(head);
        end
        void'(live.pop_front());
        idle_since = cycle;
      end
    end

    if (live.size() == 0 || in_reset) begin
      progress_cycle = cycle;
    end
    if (cycle - progress_cycle > stall_limit) begin
      stop_failed($sformatf("no progress on job %0d for %0d cycles", live[0], stall_limit));
    end

    // Load driver
    if (ld_fire) begin
      ld_gap = pick(0, ld_gap_max);
    end
    if (ld_fire || !ld_valid) begin
      if (ld_gap > 0) begin
        ld_gap--;
        ld_valid <= 0;
      end else if (ld_queue.size() > 0) begin
        ld_valid <= 1;
        ld_first <= ld_queue[0].first;
        ld_last <= ld_queue[0].last;
        ld_data <= ld_queue[0].data;
      end else begin
        ld_valid <= 0;
      end
      if (noise && (ld_gap > 0 || ld_queue.size() == 0)) begin
        ld_first <= 1'($urandom);
        ld_last <= 1'($urandom);
        ld_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
    end

    // Challenge driver
    if (ch_fire || !ch_valid) begin
      if (ch_queue.size() > 0 && cycle >= ch_queue[0].not_before) begin
        ch_valid <= 1;
        ch_data <= ch_queue[0].data;
      end else begin
        ch_valid <= 0;
        if (noise) begin
          ch_data <= {$urandom, $urandom, $urandom, $urandom};
        end
      end
    end

    // Output back-pressure
    rs_ready <= int'($urandom_range(99)) < rs_ready_percent;
    res_ready <= !res_park && res_allow != 0 && int'($urandom_range(99)) < res_ready_percent;
  end

  // AHB-Lite manager and the bus HREADY of a two-slave interconnect
  typedef struct {
    bit ours;
    bit write;
    logic [1:0] trans;
    logic [7:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
    int other_waits;
    int id;
  } ahb_req_t;

  typedef struct {
    logic [31:0] rdata;
    bit error;
    int waits;
  } ahb_rsp_t;

  ahb_req_t ahb_requests[$];
  ahb_rsp_t ahb_results[int];
  int ahb_next_id;
  bit addr_valid;
  ahb_req_t addr_req;
  bit data_valid;
  ahb_req_t data_req;
  int data_waits;
  bit data_error_seen;
  int other_left;
  bit ours_data_phase;
  bit other_ready;
  int fab_reset_edges;
  int fab_since_release;
  int refill_low;
  bit irq_expect;
  int irq_slack;

  assign ahb_hready = ours_data_phase ? ahb_hreadyout : other_ready;

  function automatic bit refill_window();
    return fab_reset_edges > 0 || fab_since_release <= 12;
  endfunction

  function automatic void write_effect(ahb_req_t req);
    if (req.addr == REG_CTRL) begin
      enable_model = req.wdata[0];
      irq_en_model = req.wdata[1];
      tag_model = req.wdata[7:4];
    end else if (req.addr == REG_IRQ && req.wdata[0]) begin
      done_model = 0;
      done_unknown = 0;
    end
  endfunction

  always @(posedge fab_clk) begin : fab_edge
    bit in_reset;
    bit hready;
    bit irq_now;
    ahb_rsp_t rsp;

    in_reset = !fab_rst_n;
    hready = ahb_hready;
    if (in_reset) begin
      fab_reset_edges++;
      fab_since_release = 0;
      if (fab_reset_edges == 1) begin
        enable_model = 0;
        irq_en_model = 0;
        tag_model = '0;
        done_model = 0;
      end
      if (fab_reset_edges >= 3 && ahb_hreadyout !== 1'b0) fail("ahb_hreadyout high during fabric reset");
      if (fab_reset_edges >= 3 && ahb_irq !== 1'b0) fail("ahb_irq high during fabric reset");
    end else begin
      if (fab_reset_edges > 0) begin
        refill_low = 0;
      end
      fab_reset_edges = 0;
      fab_since_release++;
      if (fab_since_release <= 12 && refill_low == fab_since_release - 1 && ahb_hreadyout === 1'b0) begin
        refill_low++;
      end
      if (fab_since_release == 12) begin
        if (refill_low < 4) fail($sformatf("ahb_hreadyout low for only %0d fabric cycles after release", refill_low));
        if (refill_low >= 12) fail("ahb_hreadyout still low 12 fabric cycles after release");
      end
    end

    // Job-end events from the core side
    if (done_events != done_seen) begin
      done_seen = done_events;
      if (!in_reset) begin
        done_model = 1;
      end
    end

    // Data phase in progress
    if (data_valid) begin
      if (data_req.ours) begin
        if (ahb_hreadyout) begin
          rsp.rdata = ahb_hrdata;
          rsp.error = ahb_hresp;
          rsp.waits = data_waits;
          if (ahb_hresp && !data_error_seen) fail("ERROR response without its first cycle");
          if (!ahb_hresp && data_error_seen) fail("ERROR response completed as OKAY");
          if (data_waits > 0 && !refill_window()) fail($sformatf("%0d wait states outside a refill", data_waits));
          if (!ahb_hresp && data_req.write && data_req.trans == HTRANS_NONSEQ) begin
            write_effect(data_req);
          end
          ahb_results[data_req.id] = rsp;
        end else if (ahb_hresp) begin
          if (data_error_seen) fail("ERROR response longer than two cycles");
          data_error_seen = 1;
        end else begin
          if (data_error_seen) fail("hresp withdrawn inside an ERROR response");
          data_waits++;
        end
      end else if (hready) begin
        rsp.rdata = '0;
        rsp.error = 0;
        rsp.waits = data_waits;
        ahb_results[data_req.id] = rsp;
      end else begin
        data_waits++;
      end
    end

    // Address phase taken when the bus is ready
    if (hready) begin
      data_valid = addr_valid;
      data_req = addr_req;
      data_waits = 0;
      data_error_seen = 0;
      other_left = addr_req.other_waits;
      if (ahb_requests.size() > 0) begin
        addr_req = ahb_requests.pop_front();
        addr_valid = 1;
      end else begin
        addr_valid = 0;
      end
    end else if (data_valid && !data_req.ours && other_left > 0) begin
      other_left--;
    end

    ahb_hsel <= addr_valid && addr_req.ours;
    ahb_htrans <= addr_valid ? addr_req.trans : HTRANS_IDLE;
    if (addr_valid) begin
      ahb_haddr <= addr_req.addr;
      ahb_hwrite <= addr_req.write;
      ahb_hsize <= addr_req.size;
    end else if (noise) begin
      ahb_haddr <= 8'($urandom);
      ahb_hwrite <= 1'($urandom);
      ahb_hsize <= 3'($urandom);
    end
    if (data_valid && data_req.write) begin
      ahb_hwdata <= data_req.wdata;
    end else if (noise) begin
      ahb_hwdata <= $urandom;
    end
    ours_data_phase <= data_valid && data_req.ours;
    other_ready <= !(data_valid && !data_req.ours) || other_left == 0;

    // Interrupt pin follows DONE and IRQ_EN
    irq_now = done_model && irq_en_model;
    if (irq_now != irq_expect) begin
      irq_expect = irq_now;
      irq_slack = 10;
    end
    if (!in_reset && fab_since_release > 12 && !(done_unknown && irq_en_model) && ahb_irq !== irq_expect && irq_slack == 0) begin
      fail($sformatf("ahb_irq = %b, expected %b", ahb_irq, irq_expect));
    end
    if (irq_slack > 0) begin
      irq_slack--;
    end
  end

  // AHB transfers
  task automatic ahb_transfer(input bit ours, input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, input logic [1:0] trans, input int other_waits,
                              output ahb_rsp_t rsp);
    ahb_req_t req;
    int timeout;
    req.ours = ours;
    req.write = write;
    req.trans = trans;
    req.addr = addr;
    req.size = size;
    req.wdata = wdata;
    req.other_waits = other_waits;
    req.id = ++ahb_next_id;
    ahb_requests.push_back(req);
    timeout = 0;
    while (!ahb_results.exists(req.id)) begin
      @(negedge fab_clk);
      timeout++;
      if (timeout > 400) begin
        fail($sformatf("AHB transfer to %h never completed", addr));
        rsp.rdata = '0;
        rsp.error = 1;
        rsp.waits = 0;
        return;
      end
    end
    rsp = ahb_results[req.id];
    ahb_results.delete(req.id);
  endtask

  task automatic ahb_write(input logic [7:0] addr, input logic [31:0] wdata, input bit expect_error = 0);
    ahb_rsp_t rsp;
    ahb_transfer(1, 1, addr, wdata, 3'b010, HTRANS_NONSEQ, 0, rsp);
    if (rsp.error != expect_error) begin
      fail($sformatf("write %h to %h: response %s", wdata, addr, rsp.error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic ahb_read(input logic [7:0] addr, output logic [31:0] rdata, input bit expect_error = 0);
    ahb_rsp_t rsp;
    ahb_transfer(1, 0, addr, '0, 3'b010, HTRANS_NONSEQ, 0, rsp);
    if (rsp.error != expect_error) begin
      fail($sformatf("read of %h: response %s", addr, rsp.error ? "ERROR" : "OKAY"));
    end
    rdata = rsp.rdata;
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1,
                             input string what = "");
    logic [31:0] rdata;
    ahb_read(addr, rdata);
    if ((rdata & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h %s", addr, rdata, expected, mask, what));
    end
  endtask

  task automatic write_ctrl(input bit enable, input bit irq_enable, input logic [3:0] tag);
    ahb_write(REG_CTRL, {24'h0, tag, 2'b00, irq_enable, enable});
  endtask

  function automatic logic [31:0] status_model();
    return {16'(jobs_ended), 8'h00, mbist_fail, mbist_done, stale_model, error_model, 2'b00};
  endfunction

  // Polls STATUS until the fields under mask match; the crossing takes a few fabric cycles
  task automatic poll_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] rdata;
    for (int i = 0; i < 12; i++) begin
      ahb_read(REG_STATUS, rdata);
      if ((rdata & mask) === (expected & mask)) begin
        return;
      end
    end
    fail($sformatf("STATUS %h, expected %h under mask %h (%s)", rdata, expected, mask, what));
  endtask

  task automatic check_status(input string what);
    poll_status(status_model(), 32'hFFFF_FFFC, what);
  endtask

  // Clock and reset control
  task automatic core_wait(input int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic fab_wait(input int n);
    repeat (n) @(negedge fab_clk);
  endtask

  // Resets are asserted between clock edges and released 0.3 cycles after their last edge
  task automatic core_reset_now(input int length);
    core_rst_n = 0;
    repeat (length) @(posedge core_clk);
    #(0.3 * core_period);
    core_rst_n = 1;
  endtask

  task automatic core_reset(input int length);
    @(negedge core_clk);
    core_reset_now(length);
  endtask

  task automatic fab_reset_now(input int length);
    fab_rst_n = 0;
    repeat (length) @(posedge fab_clk);
    #(0.3 * FAB_PERIOD);
    fab_rst_n = 1;
  endtask

  task automatic fab_reset(input int length);
    @(negedge fab_clk);
    fab_reset_now(length);
  endtask

  task automatic power_on();
    core_wait(CORE_RESET_MIN + 4);
    core_rst_n = 1;
    fab_rst_n = 1;
    core_wait(16);
  endtask

  // Job submission
  function automatic Job submit(input string name);
    Job job;
    JobCase kase;
    beat_t beat;
    kase = get_case(name);
    if (kase == null) begin
      return null;
    end
    job = new;
    job.id = ++next_job_id;
    job.kase = kase;
    job.state = QUEUED;
    job.chal_min = chal_min_default;
    job.chal_max = chal_max_default;
    jobs[job.id] = job;
    for (int i = 0; i < kase.beats; i++) begin
      beat.first = kase.first[i];
      beat.last = kase.last[i];
      beat.data = kase.data[i];
      beat.job_id = job.id;
      beat.index = i;
      ld_queue.push_back(beat);
    end
    return job;
  endfunction

  function automatic void push_beat(input bit first, input bit last, input logic [255:0] data);
    beat_t beat;
    beat.first = first;
    beat.last = last;
    beat.data = data;
    beat.job_id = 0;
    beat.index = 0;
    ld_queue.push_back(beat);
  endfunction

  task automatic wait_job(input Job job, input int limit = 60000);
    int waited;
    waited = 0;
    while (job.state != DONE && job.state != ABORTED) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("job %0d (%s) did not finish, state %0d", job.id, job.kase.name, job.state));
        return;
      end
    end
  endtask

  task automatic wait_until_state(input Job job, input int state, input int limit = 60000);
    int waited;
    waited = 0;
    while (job.state < state) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("job %0d (%s) did not reach state %0d", job.id, job.kase.name, state));
        return;
      end
    end
  endtask

  task automatic wait_awaiting(input Job job, input int round, input int limit = 60000);
    int waited;
    waited = 0;
    while (!(job.state == RUNNING && job.awaiting == round)) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit || job.state == ABORTED) begin
        fail($sformatf("job %0d never awaited r_%0d", job.id, round));
        return;
      end
    end
  endtask

  task automatic wait_rs_index(input Job job, input int index, input int limit = 60000);
    int waited;
    waited = 0;
    while (job.rs_index < index) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit || job.state == ABORTED) begin
        fail($sformatf("job %0d never sent round-sum beat %0d", job.id, index));
        return;
      end
    end
  endtask

  task automatic wait_quiet(input int limit = 2000);
    int waited;
    waited = 0;
    while (ld_queue.size() > 0 || live.size() > 0 || ch_queue.size() > 0 || ld_valid || ch_valid) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("bench queues did not drain");
        return;
      end
    end
  endtask

  task automatic send_challenge(input logic [127:0] data);
    chal_t entry;
    entry.data = data;
    entry.not_before = 0;
    ch_queue.push_back(entry);
  endtask

  task automatic run_jobs(input string names[$], output Job done[$]);
    Job job;
    foreach (names[i]) begin
      job = submit(names[i]);
      if (job != null) done.push_back(job);
    end
    foreach (done[i]) begin
      wait_job(done[i]);
    end
  endtask

  // Runs
  task automatic test_workload();
    string names[$];
    Job done[$];
    int figure;
    chal_min_default = 0;
    chal_max_default = 6;
    write_ctrl(1, 1, 4'h3);
    names = '{"workload_0", "workload_1"};
    run_jobs(names, done);
    if (done.size() != 2 || done[0].state != DONE || done[1].state != DONE) begin
      fail("workload jobs did not complete");
      return;
    end
    figure = done[0].end_cycle - done[0].start_cycle - done[0].wait_cycles;
    $display("FIGURE job_cycles %0d", figure);
    note($sformatf("second job: %0d cycles", done[1].end_cycle - done[1].start_cycle - done[1].wait_cycles));
    if (!done[0].timed) fail("measured job started without ENABLE");
    if (figure > JOB_CYCLE_LIMIT) fail($sformatf("job takes %0d cycles, limit %0d", figure, JOB_CYCLE_LIMIT));
    check_status("after two jobs");
    expect_read(REG_IRQ, 32'h1);
    ahb_write(REG_IRQ, 32'h1);
    expect_read(REG_IRQ, 32'h0);
  endtask

  task automatic test_virus();
    string names[$];
    Job done[$];
    chal_min_default = 0;
    chal_max_default = 0;
    write_ctrl(1, 0, 4'hA);
    names = '{"virus_0", "virus_1"};
    run_jobs(names, done);
    check_status("after the virus jobs");
  endtask

  task automatic test_idle();
    logic [31:0] rdata;
    for (int i = 0; i < 400; i++) begin
      ahb_read((i % 8 == 0) ? REG_ID : REG_STATUS, rdata);
      if (rdata !== ((i % 8 == 0) ? ID_VALUE : 32'h0)) begin
        fail($sformatf("idle poll read %h", rdata));
      end
      fab_wait(2);
    end
    if (ahb_irq !== 1'b0 || rs_valid !== 1'b0 || res_valid !== 1'b0 || ld_ready !== 1'b1 || ch_ready !== 1'b1) begin
      fail("ports not idle");
    end
  endtask

  // Waits for mbist_done, which must not come before a March C- over 128 words could finish
  task automatic wait_bist(input string what);
    int waited;
    bit failing;
    waited = 0;
    while (mbist_done !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > 40000) begin
        fail($sformatf("mbist_done never rose (%s)", what));
        return;
      end
    end
    bist_cycles = waited;
    failing = bist_fail_model != '0;
    note($sformatf("memory BIST took %0d core cycles (%s)", waited, what));
    if (waited < 1280) fail($sformatf("memory BIST done after %0d cycles, too few for March C- (%s)", waited, what));
    if (mbist_fail !== failing) fail($sformatf("mbist_fail = %b after BIST, expected %b (%s)", mbist_fail, failing, what));
    poll_status(32'h40 | (32'(failing) << 7), 32'hC0, what);
    check_bist_fail(what);
  endtask

  task automatic check_bist_fail(input string what);
    expect_read(REG_BIST0, bist_fail_model[31:0], '1, $sformatf("(%s)", what));
    expect_read(REG_BIST1, bist_fail_model[63:32], '1, $sformatf("(%s)", what));
    expect_read(REG_BIST2, bist_fail_model[95:64], '1, $sformatf("(%s)", what));
  endtask

  // Lowers mbist_en with no job loaded: mbist_done falls and ld_ready rises at the third edge after it
  task automatic lower_mbist_en(input string what);
    bit done_before;
    @(negedge core_clk);
    done_before = mbist_done;
    mbist_en = 0;
    mbist_off_cycle = cycle;
    for (int n = 1; n <= 4; n++) begin
      @(posedge core_clk);
      if (ld_ready !== (n == 4)) fail($sformatf("ld_ready = %b at edge %0d after mbist_en fell (%s)", ld_ready, n, what));
      if (mbist_done !== (done_before && n < 4)) begin
        fail($sformatf("mbist_done = %b at edge %0d after mbist_en fell (%s)", mbist_done, n, what));
      end
    end
  endtask

  // Watches a stretch with mbist_en low after a cut run, in which nothing may report
  task automatic watch_cut(input int cycles, input string what);
    for (int i = 0; i < cycles; i++) begin
      @(negedge core_clk);
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
        fail($sformatf("mbist_done %b, mbist_fail %b %0d cycles after mbist_en fell (%s)", mbist_done, mbist_fail,
                       cycle - mbist_off_cycle, what));
        return;
      end
    end
  endtask

  task automatic test_mbist();
    Job job;

    // Raised after reset
    expect_read(REG_STATUS, 32'h0);
    @(negedge core_clk);
    mbist_en = 1;
    wait_bist("after mbist_en rose");
    core_wait(50);
    if (mbist_done !== 1'b1) fail("mbist_done fell while mbist_en is high");
    @(negedge core_clk);
    mbist_en = 0;
    mbist_off_cycle = cycle;
    core_wait(10);
    if (mbist_done !== 1'b0) fail("mbist_done stays after mbist_en fell");
    poll_status(32'h0, 32'hC0, "BIST done cleared");

    // The block works after BIST
    write_ctrl(1, 0, 4'h9);
    job = submit("claims_2");
    wait_job(job);
    check_status("job after BIST");

    // Held high through a core reset, as a tester does, then a core reset in the middle of the run
    @(negedge core_clk);
    core_rst_n = 0;
    core_wait(4);
    mbist_en = 1;
    core_wait(CORE_RESET_MIN);
    core_rst_n = 1;
    wait_bist("mbist_en high at reset release");
    core_reset(CORE_RESET_MIN);
    core_wait(700);
    if (mbist_done !== 1'b0) fail("mbist_done early after a core reset");
    core_reset(CORE_RESET_MIN);
    wait_bist("core reset in the middle of BIST");
    @(negedge core_clk);
    mbist_en = 0;
    mbist_off_cycle = cycle;
    core_wait(20);
    job = submit("claims_1");
    wait_job(job);

    // Loads met by BIST and runs cut short
    test_mbist_load();
    test_mbist_abort();
  endtask

  task automatic test_mbist_load();
    Job job;

    // Header offered in the cycle in which mbist_en rises
    write_ctrl(1, 0, 4'hD);
    wait_quiet();
    core_wait(8);
    job = submit("claims_1");
    do @(negedge core_clk); while (!ld_valid);
    mbist_en = 1;
    wait_bist("header offered as mbist_en rose");
    if (job.state != QUEUED || ld_queue.size() != job.kase.beats) begin
      fail($sformatf("%0d load beats taken while mbist_en is 1", job.kase.beats - ld_queue.size()));
    end
    lower_mbist_en("header offered as mbist_en rose");
    wait_job(job);
    if (job.state != DONE) fail("job offered as mbist_en rose did not complete");
    check_status("job loaded after BIST");

    // Header offered after the run, then a core reset released with mbist_en at 1
    @(negedge core_clk);
    mbist_en = 1;
    wait_bist("before a core reset");
    job = submit("claims_1");
    core_wait(20);
    core_reset(CORE_RESET_MIN);
    core_wait(20);
    if (job.state != QUEUED || ld_queue.size() != job.kase.beats) begin
      fail($sformatf("%0d load beats taken after a core reset released with mbist_en at 1",
                     job.kase.beats - ld_queue.size()));
    end
    wait_bist("core reset released with mbist_en at 1");
    lower_mbist_en("core reset released with mbist_en at 1");
    wait_job(job);
    if (job.state != DONE) fail("job offered across a core reset in BIST did not complete");
    check_status("job loaded after BIST and a core reset");
  endtask

  task automatic test_mbist_abort();
    int full;
    int high[$];
    int low[$];
    string what;

    // A whole run from idle gives the length of every later one
    @(negedge core_clk);
    mbist_en = 1;
    wait_bist("from idle");
    full = bist_cycles;
    lower_mbist_en("from idle");

    // Runs cut short give no mbist_done and no fail bit
    high = '{5, 17, 40, pick(5, 40), pick(5, 40)};
    foreach (high[i]) begin
      what = $sformatf("run cut after %0d cycles", high[i]);
      @(negedge core_clk);
      mbist_en = 1;
      core_wait(high[i]);
      mbist_en = 0;
      mbist_off_cycle = cycle;
      watch_cut(full + 100, what);
      poll_status(32'h0, 32'hC0, what);
      check_bist_fail(what);
    end

    // A rise after a cut runs the whole March C-
    high = '{20, 600, 150, pick(20, 600), pick(20, 600)};
    low = '{10, 300, 40, pick(10, 300), pick(10, 300)};
    foreach (high[i]) begin
      what = $sformatf("rise after %0d cycles high and %0d low", high[i], low[i]);
      @(negedge core_clk);
      mbist_en = 1;
      core_wait(high[i]);
      mbist_en = 0;
      mbist_off_cycle = cycle;
      watch_cut(low[i], what);
      mbist_en = 1;
      wait_bist(what);
      if (bist_cycles != full) fail($sformatf("memory BIST took %0d cycles, %0d from idle (%s)", bist_cycles, full, what));
      core_wait(8);
      lower_mbist_en(what);
    end
  endtask

  // The BIST_FAIL registers keep a finished run's result through a core reset
  task automatic test_mbist_hold();
    if (!$test$plusargs("stuck_sram_bit")) begin
      fail("bench: mbist_hold needs +stuck_sram_bit");
      return;
    end
    // One stuck bit in a table macro of each partition (the SRAM model): u_part0 shard 12,
    // u_part1 shard 0, u_part2 shard 5 and u_part3 shard 9
    bist_fail_model = {32'h0, 32'h0200_0020, 32'h0001_1000};

    // mbist_en lowered in the eighth cycle of the core reset
    @(negedge core_clk);
    mbist_en = 1;
    wait_bist("stuck bit");
    poll_status(32'hC0, '1, "stuck bit found");
    fork
      core_reset(CORE_RESET_MIN);
      begin
        @(negedge core_clk);
        core_wait(7);
        mbist_en = 0;
        mbist_off_cycle = cycle;
      end
    join
    core_wait(8);
    poll_status(32'h0, 32'hC0, "core reset with mbist_en lowered in it");
    check_bist_fail("core reset with mbist_en lowered in it");

    // mbist_en lowered before the core reset
    @(negedge core_clk);
    mbist_en = 1;
    wait_bist("stuck bit, second run");
    lower_mbist_en("stuck bit, second run");
    core_wait(8);
    core_reset(CORE_RESET_MIN);
    core_wait(8);
    poll_status(32'h0, 32'hC0, "core reset after mbist_en fell");
    check_bist_fail("core reset after mbist_en fell");
  endtask

  task automatic test_claims();
    string names[$];
    Job done[$];
    chal_min_default = 0;
    chal_max_default = 3;
    write_ctrl(1, 1, 4'h6);
    names = '{"count_0", "claims_1", "claims_2", "claims_3", "claims_4", "claims_5", "claims_6", "claims_7",
              "workload_0", "count_9", "count_15"};
    run_jobs(names, done);
    check_status("after all claim counts");
  endtask

  task automatic test_stalls();
    string names[$];
    Job done[$];
    chal_min_default = 0;
    chal_max_default = 40;
    ld_gap_max = 3;
    rs_ready_percent = 45;
    res_ready_percent = 35;
    noise = 1;
    write_ctrl(1, 0, 4'hC);
    names = '{"claims_3", "count_9", "claims_4"};
    run_jobs(names, done);
    check_status("after stalled jobs");
  endtask

  // The challenge of a job aborted by a core reset reaches the next job, which must drop it
  task automatic stale_after_reset();
    Job a;
    Job b;
    logic [127:0] old_r1;
    write_ctrl(1, 0, 4'h5);
    a = submit("claims_3");
    a.hold_round = 1;
    wait_awaiting(a, 1);
    old_r1 = a.kase.challenge[0] | tag_bits(4'h5);
    core_reset(CORE_RESET_MIN);
    if (a.state != ABORTED) fail("job A not aborted by the core reset");
    write_ctrl(1, 0, 4'h6);
    b = submit("claims_1");
    b.hold_round = 1;
    wait_awaiting(b, 1);
    send_challenge(old_r1);
    core_wait(6);
    if (!b.stale) fail("A's challenge was not taken as stale");
    schedule_challenge(b, 1, 3);
    wait_job(b);
    if (b.number != 1) fail($sformatf("job B has number %0d after the reset", b.number));
    check_status("after job B");
  endtask

  task automatic test_core_reset();
    Job job;

    chal_min_default = 0;
    chal_max_default = 4;
    write_ctrl(1, 1, 4'h1);

    // Mid-load: a challenge offered as the reset asserts is taken at its first edge and dropped
    // without STALE_CHAL, and the rest of the load is discarded
    job = submit("claims_2");
    while (ld_queue.size() > job.kase.beats - 150) @(negedge core_clk);
    send_challenge(128'h1234);
    core_reset(CORE_RESET_MIN);
    if (job.state != ABORTED) fail("load not aborted by the core reset");
    if (ch_queue.size() != 0) fail("challenge not taken at the first edge of the core reset");
    while (ld_queue.size() > 0) @(negedge core_clk);
    core_wait(4);
    poll_status(32'h0, 32'hFFFF_FFFC, "challenge taken as the reset asserts");

    // r_1 taken at the last edge before the reset is still in the input register at the first
    // reset edge. It goes with the aborted job, sets no STALE_CHAL and leaves the next job alone.
    job = submit("claims_1");
    job.hold_round = 1;
    wait_awaiting(job, 1);
    send_challenge(job.kase.challenge[0] | tag_bits(job.tag));
    core_wait(2);
    if (ch_queue.size() != 0 || job.awaiting != 0) fail("bench: r_1 not taken in the cycle before the core reset");
    core_reset_now(CORE_RESET_MIN);
    if (job.state != ABORTED) fail("job not aborted by the core reset");
    core_wait(4);
    poll_status(32'h0, 32'hFFFF_FFFC, "r_1 taken in the cycle before the reset");
    job = submit("claims_1");
    wait_job(job);
    if (job.number != 1) fail("job number after a reset that met r_1");

    // A challenge offered later in the reset waits for the release and is stale
    fork
      core_reset(CORE_RESET_MIN);
      begin
        core_wait(3);
        send_challenge(128'h5678);
      end
    join
    core_wait(8);
    if (ch_queue.size() != 0) fail("challenge not taken after the core reset");
    poll_status(32'h20, 32'hFFFF_FFFC, "stale challenge after the reset");
    expect_read(REG_CTRL, 32'h13);
    job = submit("claims_1");
    wait_job(job);
    if (job.number != 1) fail("job number not restarted by the core reset");

    // Mid-round, then the stale challenge of an aborted job
    job = submit("claims_2");
    wait_rs_index(job, 3);
    core_reset(CORE_RESET_MIN);
    core_wait(20);
    check_status("reset in round 2");
    stale_after_reset();

    // Mid-result: cut short, the next job starts a new result
    write_ctrl(1, 1, 4'h2);
    job = submit("claims_3");
    res_allow = 2;
    wait_until_state(job, RESULTS);
    while (job.res_index < 2) @(negedge core_clk);
    core_wait(3);
    core_reset(CORE_RESET_MIN);
    res_allow = -1;
    if (job.state != ABORTED) fail("result not cut by the core reset");
    job = submit("claims_1");
    wait_job(job);
    if (job.number != 1) fail("job number after a cut result");
    ahb_write(REG_IRQ, 32'h1);

    // A loaded job waiting for ENABLE is aborted
    write_ctrl(0, 1, 4'h2);
    job = submit("claims_1");
    wait_until_state(job, WAITING);
    poll_status(32'h2, 32'h2, "loaded job waiting");
    core_reset(CORE_RESET_MIN);
    write_ctrl(1, 1, 4'h2);
    core_wait(800);
    poll_status(32'h0, 32'h3, "aborted job stays gone");

    // A core reset clears the error and stale bits
    job = submit("count_15");
    wait_job(job);
    send_challenge(128'h99);
    core_wait(8);
    poll_status(32'h0001_0024, 32'hFFFF_FFFC, "count error and stray challenge");
    core_reset(CORE_RESET_MIN);
    core_wait(8);
    check_status("errors cleared by a core reset");
    ahb_write(REG_IRQ, 32'h1);

    // A core reset alone leaves DONE alone
    job = submit("count_9");
    wait_job(job);
    fab_wait(10);
    ahb_write(REG_IRQ, 32'h1);
    core_reset(CORE_RESET_MIN);
    fab_wait(12);
    expect_read(REG_IRQ, 32'h0);
    core_reset(CORE_RESET_MIN);
    fab_wait(12);
    expect_read(REG_IRQ, 32'h0);

    // Reset swept across the job-end crossing: DONE is still set, JOBS and errors clear
    for (int offset = 0; offset <= 12; offset++) begin
      job = submit("count_9");
      res_park = 1;
      while (!res_valid) @(negedge core_clk);
      res_park = 0;
      wait_job(job, 100);
      repeat (offset) @(posedge core_clk);
      core_reset(CORE_RESET_MIN);
      fab_wait(12);
      expect_read(REG_IRQ, 32'h1, '1, $sformatf("(core reset %0d cycles after a job end)", offset));
      check_status($sformatf("core reset %0d cycles after a job end", offset));
      ahb_write(REG_IRQ, 32'h1);
    end

    // Reset swept across the ENABLE crossing: CTRL is untouched and the next job starts
    for (int offset = -4; offset <= 8; offset++) begin
      write_ctrl(0, 0, 4'h4);
      fab_wait(4);
      @(negedge fab_clk);
      fork
        write_ctrl(1, 0, 4'h4);
        begin
          #(2.5 * FAB_PERIOD + offset * core_period + 0.21);
          core_reset_now(CORE_RESET_MIN);
        end
      join
      core_wait(12);
      expect_read(REG_CTRL, 32'h41);
      job = submit("claims_1");
      wait_rs_index(job, 1);
      core_reset(CORE_RESET_MIN);
      core_wait(12);
    end
    while (ld_queue.size() > 0) @(negedge core_clk);
    wait_quiet();
    check_status("end of core reset run");
  endtask

  task automatic test_fab_reset();
    Job job;
    logic [31:0] rdata;
    ahb_rsp_t rsp;

    chal_min_default = 0;
    chal_max_default = 4;
    write_ctrl(1, 1, 4'h7);

    // A running job is untouched; a read in the first cycle after release returns live status
    job = submit("claims_2");
    wait_until_state(job, RUNNING);
    core_wait(100);
    fork
      fab_reset(FAB_RESET_MIN);
      begin
        while (fab_rst_n) @(negedge fab_clk);
        repeat (FAB_RESET_MIN - 1) @(posedge fab_clk);
        @(negedge fab_clk);
        ahb_read(REG_STATUS, rdata);
      end
    join
    if (rdata[1:0] !== 2'b01 || rdata[31:16] !== 16'h0) fail($sformatf("first STATUS read after fabric reset %h", rdata));
    note($sformatf("ahb_hreadyout low for %0d fabric cycles after release", refill_low));
    expect_read(REG_CTRL, 32'h0);
    wait_job(job);
    check_status("job across a fabric reset");
    expect_read(REG_IRQ, 32'h1);
    if (ahb_irq !== 1'b0) fail("ahb_irq without IRQ_EN");
    ahb_write(REG_IRQ, 32'h1);

    // A loaded job waits for ENABLE; a write whose address phase falls in the reset ends with ERROR
    job = submit("claims_1");
    wait_until_state(job, WAITING);
    poll_status(32'h2, 32'h2, "loaded job waits");
    fork
      fab_reset(FAB_RESET_MIN + 2);
      begin
        while (fab_rst_n) @(negedge fab_clk);
        fab_wait(1);
        if (ahb_hready !== 1'b1) fail("bench: bus not ready for the address phase");
        ahb_transfer(1, 1, REG_CTRL, 32'h71, 3'b010, HTRANS_NONSEQ, 0, rsp);
        if (!rsp.error) fail("write accepted during fabric reset did not end with ERROR");
      end
    join
    expect_read(REG_CTRL, 32'h0);
    core_wait(800);
    if (job.state != WAITING) fail("loaded job started without ENABLE");
    poll_status(32'h2, 32'h2, "still loaded");
    write_ctrl(1, 0, 4'h7);
    wait_job(job);

    // A read whose data phase is pending when the reset starts
    @(negedge fab_clk);
    fork
      begin
        ahb_transfer(1, 0, REG_ID, 32'h0, 3'b010, HTRANS_NONSEQ, 0, rsp);
        if (!rsp.error || rsp.rdata !== 32'h0) fail($sformatf("read cut by a fabric reset: error %b data %h", rsp.error, rsp.rdata));
      end
      begin
        #(1.8 * FAB_PERIOD);
        fab_reset_now(FAB_RESET_MIN);
      end
    join
    fab_wait(12);

    // Reset swept across an AHB write of ENABLE (address phase at edge A, zero-wait data phase ends at A + 1)
    for (int offset = -6; offset <= 3; offset++) begin
      for (int phase = 0; phase < 2; phase++) begin
        bit expect_error;
        bit expect_enable;
        write_ctrl(0, 0, 4'h7);
        fab_wait(2);
        @(negedge fab_clk);
        fork
          begin
            fab_wait(8);
            ahb_transfer(1, 1, REG_CTRL, 32'h71, 3'b010, HTRANS_NONSEQ, 0, rsp);
          end
          begin
            #((9.5 + offset - (phase ? 0.7 : 0.2)) * FAB_PERIOD);
            fab_reset_now(FAB_RESET_MIN);
          end
        join
        // Released before A: an ordinary write after the refill. Asserted before A + 1: ERROR. Later: OKAY, then cleared.
        if (offset <= -4) begin
          expect_error = 0;
          expect_enable = 1;
        end else if (offset <= 1) begin
          expect_error = 1;
          expect_enable = 0;
        end else begin
          expect_error = 0;
          expect_enable = 0;
        end
        if (rsp.error != expect_error) begin
          fail($sformatf("ENABLE write, reset %0d cycles and phase %0d from its address phase: %s", offset, phase,
                         rsp.error ? "ERROR" : "OKAY"));
        end
        fab_wait(12);
        expect_read(REG_CTRL, expect_enable ? 32'h71 : 32'h0);
      end
    end
    write_ctrl(0, 0, 4'h0);

    // Reset swept across the job-end crossing
    for (int offset = -14; offset <= 10; offset++) begin
      real assert_time;
      real release_time;
      write_ctrl(1, 0, 4'h7);
      ahb_write(REG_IRQ, 32'h1);
      job = submit("count_9");
      res_park = 1;
      while (!res_valid) @(negedge core_clk);
      @(negedge core_clk);
      fork
        begin
          #((offset < 0 ? -offset : 0) * FAB_PERIOD + 0.13);
          res_park = 0;
          wait_job(job, 200);
        end
        begin
          #((offset > 0 ? offset : 0) * FAB_PERIOD + 0.29);
          assert_time = $realtime;
          fab_reset_now(FAB_RESET_MIN);
          release_time = $realtime;
        end
      join
      fab_wait(14);
      if (status_accept_time < assert_time - 8 * FAB_PERIOD) begin
        expect_read(REG_IRQ, 32'h0);
      end else if (status_accept_time > release_time + 8 * FAB_PERIOD) begin
        expect_read(REG_IRQ, 32'h1);
      end else begin
        done_unknown = 1;
      end
      check_status($sformatf("fabric reset %0d cycles from a job end", offset));
      ahb_write(REG_IRQ, 32'h1);
    end

    // The event path still works
    write_ctrl(1, 1, 4'h7);
    job = submit("count_15");
    wait_job(job);
    fab_wait(10);
    expect_read(REG_IRQ, 32'h1);
    wait_quiet();
    check_status("end of fabric reset run");
  endtask

  task automatic test_both_resets();
    Job job;
    logic [31:0] rdata;
    chal_min_default = 0;
    chal_max_default = 4;

    // The header offered since power-on waits for ENABLE
    write_ctrl(1, 0, 4'hB);
    wait_job(first_job);
    check_status("after power-on at minimum reset lengths");

    // Both resets in mid-traffic, overlapping in different ways
    for (int trial = 0; trial < 6; trial++) begin
      int point;
      write_ctrl(1, 1, 4'h8 + 4'(trial));
      job = submit((trial % 2) ? "claims_2" : "claims_1");
      point = pick(50, 900 + 600 * (trial % 2));
      core_wait(point);
      fork
        core_reset(CORE_RESET_MIN);
        begin
          case (trial % 3)
            0: ;
            1: core_wait(5);
            default: core_wait(12);
          endcase
          fab_reset(FAB_RESET_MIN);
        end
        begin
          while (core_rst_n) @(negedge core_clk);
          if (trial % 2) send_challenge(128'h55);
        end
      join
      while (!fab_rst_n || !core_rst_n) @(negedge fab_clk);
      if (job.state != ABORTED) fail("job survived a core reset");
      fab_wait(12);
      ahb_read(REG_STATUS, rdata);
      if (rdata[31:16] !== 16'h0 || rdata[1:0] !== 2'b00) fail($sformatf("STATUS %h after both resets", rdata));
      expect_read(REG_CTRL, 32'h0);
      expect_read(REG_IRQ, 32'h0);
      while (ld_queue.size() > 0) @(negedge core_clk);
      write_ctrl(1, 0, 4'h3);
      job = submit("claims_1");
      wait_job(job);
      if (job.number != 1) fail("job number after both resets");
      check_status($sformatf("after both resets, trial %0d", trial));
    end

    // Both resets swept across a job end
    for (int offset = -4; offset <= 8; offset++) begin
      write_ctrl(1, 0, 4'h2);
      job = submit("count_0");
      res_park = 1;
      while (!res_valid) @(negedge core_clk);
      @(negedge core_clk);
      fork
        begin
          #((offset < 0 ? -offset : 0) * FAB_PERIOD + 0.13);
          res_park = 0;
          wait_job(job, 200);
        end
        begin
          #((offset > 0 ? offset : 0) * FAB_PERIOD + 0.29);
          fork
            core_reset_now(CORE_RESET_MIN);
            fab_reset_now(FAB_RESET_MIN);
          join
        end
      join
      done_unknown = 1;
      core_wait(30);
      check_status($sformatf("both resets %0d fabric cycles from a job end", offset));
      expect_read(REG_CTRL, 32'h0);
      ahb_write(REG_IRQ, 32'h1);
    end
    wait_quiet();
  endtask

  task automatic test_ahb();
    logic [31:0] rdata;
    ahb_rsp_t rsp;
    Job job;

    // Map and reset values
    expect_read(REG_ID, ID_VALUE);
    expect_read(REG_CTRL, 32'h0);
    expect_read(REG_STATUS, 32'h0);
    expect_read(REG_IRQ, 32'h0);
    expect_read(REG_BIST0, 32'h0);
    expect_read(REG_BIST1, 32'h0);
    expect_read(REG_BIST2, 32'h0);
    for (int offset = 8'h1C; offset <= 8'hFC; offset += 4) begin
      expect_read(8'(offset), 32'h0);
    end

    // CTRL fields and ignored writes
    ahb_write(REG_CTRL, 32'hFFFF_FFFC);
    expect_read(REG_CTRL, 32'h0000_00F0);
    ahb_write(REG_CTRL, 32'h0000_005A);
    expect_read(REG_CTRL, 32'h0000_0052);
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_write(REG_BIST0, 32'hFFFF_FFFF);
    ahb_write(REG_BIST2, 32'hFFFF_FFFF);
    ahb_write(8'h1C, 32'hFFFF_FFFF);
    ahb_write(8'hFC, 32'hFFFF_FFFF);
    expect_read(REG_ID, ID_VALUE);
    expect_read(REG_STATUS, 32'h0);
    expect_read(REG_BIST0, 32'h0);
    expect_read(REG_BIST2, 32'h0);
    expect_read(8'h1C, 32'h0);
    expect_read(REG_CTRL, 32'h0000_0052);
    ahb_write(REG_IRQ, 32'hFFFF_FFFF);
    expect_read(REG_IRQ, 32'h0);

    // Unaligned addresses and other sizes end with ERROR and change nothing
    for (int low = 1; low < 4; low++) begin
      ahb_write(REG_CTRL + 8'(low), 32'h1, 1);
      ahb_read(REG_CTRL + 8'(low), rdata, 1);
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_transfer(1, 1, REG_CTRL, 32'hF1, 3'(size), HTRANS_NONSEQ, 0, rsp);
      if (!rsp.error) fail($sformatf("write of size %0d not answered with ERROR", size));
      ahb_transfer(1, 0, REG_STATUS, 32'h0, 3'(size), HTRANS_NONSEQ, 0, rsp);
      if (!rsp.error) fail($sformatf("read of size %0d not answered with ERROR", size));
    end
    expect_read(REG_CTRL, 32'h0000_0052);

    // IDLE and BUSY transfers, and transfers to another slave with wait states
    ahb_transfer(1, 1, REG_CTRL, 32'h1, 3'b010, HTRANS_IDLE, 0, rsp);
    if (rsp.error) fail("IDLE transfer answered with ERROR");
    ahb_transfer(1, 1, REG_CTRL, 32'h1, 3'b010, HTRANS_BUSY, 0, rsp);
    if (rsp.error) fail("BUSY transfer answered with ERROR");
    ahb_transfer(0, 1, REG_CTRL, 32'h1, 3'b010, HTRANS_NONSEQ, 3, rsp);
    expect_read(REG_CTRL, 32'h0000_0052);

    // Pipelined: write then read in the next address phase, behind another slave's wait states
    fork
      begin
        ahb_rsp_t other;
        ahb_transfer(0, 0, 8'h40, 32'h0, 3'b010, HTRANS_NONSEQ, 4, other);
      end
      begin
        @(posedge fab_clk);
        #0.01;
        ahb_write(REG_CTRL, 32'h0000_00A2);
      end
      begin
        @(posedge fab_clk);
        #0.02;
        expect_read(REG_CTRL, 32'h0000_00A2);
      end
      begin
        @(posedge fab_clk);
        #0.03;
        ahb_write(REG_CTRL, 32'h0000_00B3);
      end
      begin
        @(posedge fab_clk);
        #0.04;
        expect_read(REG_CTRL, 32'h0000_00B3);
      end
    join
    ahb_write(REG_CTRL, 32'h0000_0000);

    // IRQ: DONE on each job end, W1C, pin gated by IRQ_EN
    write_ctrl(1, 0, 4'h1);
    job = submit("count_9");
    wait_job(job);
    fab_wait(10);
    expect_read(REG_IRQ, 32'h1);
    if (ahb_irq !== 1'b0) fail("ahb_irq without IRQ_EN");
    write_ctrl(1, 1, 4'h1);
    fab_wait(4);
    if (ahb_irq !== 1'b1) fail("ahb_irq low with DONE and IRQ_EN");
    ahb_write(REG_IRQ, 32'hFFFF_FFFE);
    expect_read(REG_IRQ, 32'h1);
    ahb_write(REG_IRQ, 32'h1);
    expect_read(REG_IRQ, 32'h0);
    job = submit("claims_1");
    wait_job(job);
    fab_wait(10);
    expect_read(REG_IRQ, 32'h1);
    check_status("after two jobs");
    ahb_write(REG_IRQ, 32'h1);
    write_ctrl(0, 0, 4'h0);
    wait_quiet();
  endtask

  task automatic test_errors();
    Job job;
    Job blocked;
    logic [31:0] rdata;
    string held_errors[$] = '{"count_9", "length_early_last", "length_inner_first"};
    chal_min_default = 0;
    chal_max_default = 5;
    noise = 1;

    // A count error is sent without ENABLE
    write_ctrl(0, 0, 4'h4);
    job = submit("count_0");
    wait_job(job, 2000);
    check_status("count error without ENABLE");

    // Idle beats without ld_first are discarded
    for (int i = 0; i < 5; i++) begin
      push_beat(0, i == 3, {8{$urandom}});
    end
    write_ctrl(1, 0, 4'h4);
    job = submit("claims_1");
    wait_job(job);
    check_status("clean job after idle beats");

    // Length errors
    job = submit("length_early_last");
    wait_job(job, 3000);
    check_status("early ld_last");
    job = submit("length_missing_last");
    wait_job(job, 3000);
    check_status("missing ld_last");
    job = submit("length_inner_first");
    wait_job(job, 3000);
    check_status("ld_first inside a load");
    job = submit("count_15");
    wait_job(job, 3000);
    check_status("count 15");

    // An error job's status beat under back-pressure holds off the beats it will discard
    foreach (held_errors[i]) begin
      res_park = 1;
      job = submit(held_errors[i]);
      wait_until_state(job, FAILED, 3000);
      core_wait(40);
      if (ld_queue.size() == 0) fail("bench: no beats wait behind the held status beat");
      res_park = 0;
      wait_job(job, 200);
      check_status($sformatf("%s held", held_errors[i]));
    end

    // Claim check fails on a wrong value
    job = submit("check_fail");
    wait_job(job);
    check_status("wrong claim value");

    // Stray and wrong-tag challenges; a load during a job is held off
    job = submit("claims_2");
    job.hold_round = 3;
    blocked = submit("claims_1");
    wait_awaiting(job, 2);
    wait_awaiting(job, 3);
    send_challenge(job.kase.challenge[2] | tag_bits(4'h5));
    core_wait(10);
    poll_status(32'h21, 32'h21, "wrong-tag challenge dropped");
    schedule_challenge(job, 3, 2);
    wait_awaiting(job, 5);
    ahb_write(REG_CTRL, 32'h0000_00E1);
    wait_job(job);
    wait_job(blocked);

    // r_2 taken in the same cycle as s_2(2) is not awaited yet, so it is dropped and the job waits
    job = submit("claims_1");
    job.hold_round = 2;
    wait_rs_index(job, 3);
    rs_ready_percent = 0;
    while (!(rs_valid && !rs_ready)) @(negedge core_clk);
    if (job.rs_index != 3) fail("bench: s_2(2) not held");
    send_challenge(job.kase.challenge[1] | tag_bits(job.tag));
    rs_ready_percent = 100;
    core_wait(2);
    if (job.rs_index != 4 || ch_queue.size() != 0) fail("bench: r_2 and s_2(2) not taken together");
    core_wait(40);
    poll_status(32'h21, 32'h21, "r_2 taken with s_2(2)");
    schedule_challenge(job, 2, 0);
    wait_job(job);

    // Two copies of r_5 back to back: the first is used and the second dropped
    job = submit("claims_1");
    job.hold_round = 5;
    wait_awaiting(job, 5);
    schedule_challenge(job, 5, 0);
    schedule_challenge(job, 5, 0);
    wait_job(job);
    if (!job.stale) fail("bench: second copy of r_5 not counted as dropped");

    // Many short jobs carry the job count past bit 5
    for (int i = 0; i < 40; i++) begin
      job = submit((i % 3 == 0) ? "count_0" : ((i % 3 == 1) ? "count_9" : "count_15"));
    end
    wait_job(job, 4000);
    check_status("forty count errors");

    send_challenge(128'h77);
    core_wait(10);
    poll_status(32'h20, 32'h20, "stray challenge while idle");
    job = submit("claims_1");
    wait_job(job);
    check_status("stale flag cleared by the next header");
    wait_quiet();
  endtask

  // Watchdog: about three times the simulated time of each run
  initial begin : watchdog
    int limit;
    string name;
    limit = 120_000;
    if ($value$plusargs("test=%s", name)) begin
      case (name)
        "idle": limit = 20_000;
        "ahb": limit = 30_000;
        "mbist": limit = 120_000;
        "mbist_load": limit = 40_000;
        "mbist_abort": limit = 80_000;
        "mbist_hold": limit = 30_000;
        "stalls": limit = 80_000;
        "fab_reset": limit = 60_000;
        "both_resets": limit = 80_000;
        "errors": limit = 80_000;
        "claims": limit = 250_000;
        default: limit = 120_000;
      endcase
    end
    #(limit * 1.0);
    stop_failed($sformatf("watchdog expired after %0d ns", limit));
  end

  // Clocks
  initial begin
    core_period = 1.0;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fab_clk = 0;
    #(0.37);
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  // Main
  initial begin : main
    errors = 0;
    cycle = 0;
    next_job_id = 0;
    ahb_next_id = 0;
    enable_model = 0;
    irq_en_model = 0;
    tag_model = '0;
    done_model = 0;
    done_unknown = 0;
    done_events = 0;
    done_seen = 0;
    jobs_ended = 0;
    error_model = '0;
    stale_model = 0;
    ld_hold_job = 0;
    idle_since = 0;
    chal_min_default = 0;
    chal_max_default = 0;
    ld_gap_max = 0;
    rs_ready_percent = 100;
    res_ready_percent = 100;
    res_park = 0;
    res_allow = -1;
    noise = 0;
    stall_limit = 12000;
    core_reset_edges = 0;
    core_since_release = 0;
    core_started = 0;
    mbist_off_cycle = 0;
    bist_cycles = 0;
    bist_fail_model = '0;
    prev_rs_stall = 0;
    prev_res_stall = 0;
    prev_rs_data = '0;
    prev_res_data = '0;
    prev_rs_first = 0;
    prev_res_first = 0;
    prev_res_last = 0;
    ld_gap = 0;
    ld_stall_cycles = 0;
    progress_cycle = 0;
    status_accept_time = 0.0;
    addr_valid = 0;
    data_valid = 0;
    data_waits = 0;
    data_error_seen = 0;
    other_left = 0;
    fab_reset_edges = 0;
    fab_since_release = 0;
    refill_low = 0;
    irq_expect = 0;
    irq_slack = 0;

    core_rst_n = 0;
    fab_rst_n = 0;
    ld_valid = 0;
    ld_first = 0;
    ld_last = 0;
    ld_data = '0;
    rs_ready = 1;
    res_ready = 1;
    ch_valid = 0;
    ch_data = '0;
    ahb_hsel = 0;
    ahb_hwrite = 0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    ours_data_phase = 0;
    other_ready = 1;
    test_mode = 0;
    scan_en = 0;
    mbist_en = 0;
    scan_in = '0;

    core_period = 1.0;
    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    note($sformatf("test %s, core clock %0.3f ns", test_name, core_period));

    if (test_name == "both_resets") begin
      // Minimum lengths from the power-on state; a header and a STATUS read wait for the first cycle
      first_job = submit("claims_1");
      fork
        begin
          repeat (CORE_RESET_MIN) @(posedge core_clk);
          #(0.3 * core_period);
          core_rst_n = 1;
        end
        begin
          repeat (FAB_RESET_MIN) @(posedge fab_clk);
          #(0.3 * FAB_PERIOD);
          fab_rst_n = 1;
        end
        begin
          logic [31:0] rdata;
          repeat (FAB_RESET_MIN - 1) @(posedge fab_clk);
          @(negedge fab_clk);
          ahb_read(REG_STATUS, rdata);
          if ((rdata & 32'hFFFF_FFFE) !== 32'h0) fail($sformatf("first STATUS read %h", rdata));
        end
      join
    end else begin
      power_on();
    end

    case (test_name)
      "workload": test_workload();
      "virus": test_virus();
      "idle": test_idle();
      "mbist": test_mbist();
      "mbist_load": test_mbist_load();
      "mbist_abort": test_mbist_abort();
      "mbist_hold": test_mbist_hold();
      "claims": test_claims();
      "stalls": test_stalls();
      "core_reset": test_core_reset();
      "fab_reset": test_fab_reset();
      "both_resets": test_both_resets();
      "ahb": test_ahb();
      "errors": test_errors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    core_wait(20);
    if (ld_queue.size() != 0) fail("load beats left unsent");
    foreach (jobs[id]) begin
      if (jobs[id].state != DONE && jobs[id].state != ABORTED) begin
        fail($sformatf("job %0d (%s) left in state %0d", id, jobs[id].kase.name, jobs[id].state));
      end
    end
    note($sformatf("%0d errors", errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
