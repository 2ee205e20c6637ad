`timescale 1ns/1ps

module aci_tb;

  // clocks, rounded to the 1 ps grid
  localparam real WIDE_HIGH = 0.417;
  localparam real WIDE_LOW = 0.416;
  localparam real NARROW_HALF = 0.833;
  localparam real BB_HALF = 0.625;
  localparam real SCAN_HALF = 2.5;
  localparam real WIDE_PERIOD = WIDE_HIGH + WIDE_LOW;
  localparam real NARROW_PERIOD = 2.0 * NARROW_HALF;
  localparam real BB_PERIOD = 2.0 * BB_HALF;

  // inputs change shortly after an edge, outputs are read just before the next bb_clk edge
  localparam real DRIVE_DELAY = 0.1;
  localparam real SAMPLE_DELAY = 1.05;
  localparam real RESET_OFFSET = 0.3;
  localparam real RESET_LENGTH = 12.0;
  localparam real MINIMUM_RESET = 4.0;

  // a sample driven after edge t is captured at edge t + 1 and its strobe leaves 5 edges later
  localparam int STROBE_DELAY = 6;
  localparam int BACKOFF_LATENCY = 5;
  localparam int RESET_EDGES = 16;
  localparam int BB_RESET_EDGES = 16;

  localparam int STIM_SIZE = 262144;
  localparam int EXPECT_SIZE = 65536;
  localparam int CONFIG_SIZE = 8192;
  localparam int STROBE_SIZE = 8192;
  localparam int JUMP_WINDOW = 128;
  localparam int SEARCH_WINDOW = 2048;
  localparam int MAX_ERRORS = 10;
  localparam int LINK_WORDS = 16;

  // registers
  localparam int PLAN = 'h1;
  localparam int ATTACK_LEVEL = 'h8;
  localparam int ATTACK_STEP = 'h9;
  localparam int ATTACK_HOLDOFF = 'hA;
  localparam int RELEASE_LEVEL = 'hB;
  localparam int HOLD_CYCLES = 'hC;

  localparam int OP_REGISTER = 'h01;
  localparam int OP_SET = 'h02;
  localparam int OP_LOAD = 'h03;

  localparam int WORDS_OFF = 0;
  localparam int WORDS_FREE = 1;
  localparam int WORDS_EXACT = 2;
  localparam int WORDS_SUBSEQUENCE = 3;
  localparam int WORDS_JUMP = 4;

  localparam int READY_HIGH = 0;
  localparam int READY_BOUNDED = 1;
  localparam int READY_RANDOM = 2;

  localparam int RESET_CORE = 0;
  localparam int RESET_BASEBAND = 1;
  localparam int RESET_BOTH = 2;

  localparam int AT_RANDOM = 0;
  localparam int AT_CONFIG = 1;
  localparam int AT_WORD = 2;
  localparam int AT_PACKET = 3;

  logic adc_w = 1'b0;
  logic adc_n = 1'b0;
  logic [11:0] adc_i = 12'd0;
  logic [11:0] adc_q = 12'd0;
  logic adc_valid = 1'b0;
  logic mode_narrow = 1'b0;
  logic rst_n = 1'b1;
  wire [5:0] backoff_code;
  wire backoff_strobe;
  logic bb_clk = 1'b0;
  logic bb_rst_n = 1'b1;
  wire [63:0] smp_data;
  wire smp_valid;
  logic smp_ready = 1'b0;
  logic [63:0] cfg_data = 64'd0;
  logic cfg_valid = 1'b0;
  wire cfg_ready;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  aci dut (
    .adc_w(adc_w),
    .adc_n(adc_n),
    .adc_i(adc_i),
    .adc_q(adc_q),
    .adc_valid(adc_valid),
    .mode_narrow(mode_narrow),
    .rst_n(rst_n),
    .backoff_code(backoff_code),
    .backoff_strobe(backoff_strobe),
    .bb_clk(bb_clk),
    .bb_rst_n(bb_rst_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .cfg_data(cfg_data),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run
  string test_name = "";
  string start_mode = "narrow";
  int errors = 0;
  string first_error = "";
  bit closing = 1'b0;
  real deadline_ns = 1.0e5;
  int event_count = 0;
  real switch_worst = 0.0;

  // clock generators
  bit wide_run = 1'b0;
  bit narrow_run = 1'b0;
  bit wide_parked = 1'b1;
  bit narrow_parked = 1'b1;
  bit both_clocks = 1'b0;
  bit drive_narrow = 1'b0;
  int ticks = 0;
  int bb_edges = 0;

  // case files
  logic [31:0] case_sizes [0:4];
  logic [27:0] stim [0:STIM_SIZE-1];
  logic [95:0] config_lines [0:CONFIG_SIZE-1];
  logic [67:0] expect_lines [0:EXPECT_SIZE-1];
  logic [39:0] strobe_lines [0:STROBE_SIZE-1];
  string case_name = "";
  int stim_count = 0;
  int config_count = 0;
  int expect_count = 0;
  int strobe_count = 0;
  bit case_narrow = 1'b0;

  // backoff reference, used where the bench alone sets the registers
  bit model_on = 1'b0;
  bit model_running = 1'b0;
  int model_code = 0;
  int model_holdoff = 0;
  int model_release = 0;
  int model_attack_level = 1800;
  int model_attack_step = 8;
  int model_attack_holdoff = 64;
  int model_release_level = 600;
  int model_hold_cycles = 4096;

  // backoff port
  int due_tick [$];
  int due_code [$];
  bit backoff_watch = 1'b0;
  bit backoff_free = 1'b0;
  int watch_from_tick = 0;
  int last_code = 0;
  int held_code = 0;
  int strobes_seen = 0;
  bit reset_strobe_wait = 1'b0;
  int reset_strobe_earliest = 0;
  int reset_strobe_latest = 0;
  int core_release_tick = 0;
  bit latency_arm = 1'b0;
  bit latency_wait = 1'b0;
  int latency_measured = -1;

  // adc side
  bit stream_on = 1'b0;
  int stream_index = 0;
  int strobe_next = 0;
  bit noise_on = 1'b0;
  int noise_limit = 500;
  bit strong_pending = 1'b0;
  logic [24:0] strong_sample = 25'd0;
  int strong_tick = 0;
  bit valid_seen = 1'b0;
  int stim_end_tick = 0;
  int planned_tick [$];
  logic [24:0] planned_sample [$];

  // configuration queue, one entry a word
  logic [63:0] queue_word [$];
  int queue_index [$];
  bit queue_first [$];
  int cfg_gap_percent = 0;
  bit cfg_block = 1'b1;
  bit cfg_release_pending = 1'b0;
  bit cfg_take_pending = 1'b0;
  int cfg_taken = 0;
  int cfg_take_edge = 0;

  // sample stream
  int words_mode = WORDS_OFF;
  int word_base = 0;
  bit candidates [JUMP_WINDOW];
  int words_received = 0;
  int words_skipped = 0;
  int word_edge = 0;
  real arrival_times [0:EXPECT_SIZE-1];
  bit hold_pending = 1'b0;
  logic [63:0] hold_data = 64'd0;
  int hold_resume_edge = 0;
  bit stream_polluted = 1'b0;
  int ready_mode = READY_HIGH;
  bit ready_state = 1'b1;
  int ready_left = 0;
  int ready_low_limit = 42;

  // resets
  int core_fall_edge = 0;
  int bb_fall_edge = 0;
  int bb_rise_edge = -100;
  int guard_from_edge = 3;
  bit no_words_wait = 1'b0;
  bit powered = 1'b0;
  bit guard_reported = 1'b0;

  // verdict
  function automatic void close_run();
    if (closing)
      return;
    closing = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    $finish;
  endfunction

  function automatic void report_error(string message);
    if (closing)
      return;
    errors++;
    if (errors == 1)
      first_error = message;
    $display("%t  error: %s", $realtime, message);
    if (errors >= MAX_ERRORS)
      close_run();
  endfunction

  function automatic void fatal(string message);
    report_error(message);
    close_run();
  endfunction

  initial forever begin
    #1000;
    if ($realtime > deadline_ns)
      fatal($sformatf("watchdog: test %s still running after %0.0f ns", test_name, deadline_ns));
  end

  // clock generators
  always begin
    if (wide_run) begin
      wide_parked = 1'b0;
      adc_w = 1'b1;
      #(WIDE_HIGH);
      adc_w = 1'b0;
      #(WIDE_LOW);
    end
    else begin
      wide_parked = 1'b1;
      wait (wide_run);
    end
  end

  always begin
    if (narrow_run) begin
      narrow_parked = 1'b0;
      adc_n = 1'b1;
      #(NARROW_HALF);
      adc_n = 1'b0;
      #(NARROW_HALF);
    end
    else begin
      narrow_parked = 1'b1;
      wait (narrow_run);
    end
  end

  always #(BB_HALF) bb_clk = ~bb_clk;
  always #(SCAN_HALF) scan_clk = ~scan_clk;

  // an ICG latch behind a clock that rests high keeps its power-up state
  always @(posedge bb_clk) begin
    if (wide_parked)
      assert (adc_w == 1'b0) else report_error("adc_w stopped while high");
    if (narrow_parked)
      assert (adc_n == 1'b0) else report_error("adc_n stopped while high");
  end

  // case files
  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string base;
    base = {"tests/cases/", name};
    if (!file_exists({base, ".len.hex"}))
      fatal({"missing case ", base, ".len.hex"});
    $readmemh({base, ".len.hex"}, case_sizes);
    stim_count = case_sizes[0];
    config_count = case_sizes[1];
    expect_count = case_sizes[2];
    strobe_count = case_sizes[3];
    case_narrow = case_sizes[4][0];
    if (stim_count < 1 || stim_count > STIM_SIZE || config_count > CONFIG_SIZE || expect_count > EXPECT_SIZE
        || strobe_count > STROBE_SIZE)
      fatal($sformatf("case %s: sizes %0d %0d %0d %0d exceed the bench", name, stim_count, config_count,
                      expect_count, strobe_count));
    if (!file_exists({base, ".stim.hex"}))
      fatal({"missing ", base, ".stim.hex"});
    $readmemh({base, ".stim.hex"}, stim, 0, stim_count - 1);
    if (config_count > 0) begin
      if (!file_exists({base, ".cfg.hex"}))
        fatal({"missing ", base, ".cfg.hex"});
      $readmemh({base, ".cfg.hex"}, config_lines, 0, config_count - 1);
    end
    if (expect_count > 0) begin
      if (!file_exists({base, ".exp.hex"}))
        fatal({"missing ", base, ".exp.hex"});
      $readmemh({base, ".exp.hex"}, expect_lines, 0, expect_count - 1);
    end
    if (strobe_count > 0) begin
      if (!file_exists({base, ".bko.hex"}))
        fatal({"missing ", base, ".bko.hex"});
      $readmemh({base, ".bko.hex"}, strobe_lines, 0, strobe_count - 1);
    end
    if (stim[0][24] !== 1'b1)
      fatal({"case ", name, ": sample 0 is not valid"});
    case_name = name;
    $display("%t  case %s: %0d samples, %0d config words, %0d words, %0d strobes, %s", $realtime, name,
             stim_count, config_count, expect_count, strobe_count, case_narrow ? "narrow" : "wide");
  endtask

  // backoff reference
  function automatic void expect_strobe(int tick, int code);
    due_tick.push_back(tick);
    due_code.push_back(code);
  endfunction

  function automatic void model_defaults();
    model_code = 0;
    model_holdoff = 0;
    model_release = 0;
    model_attack_level = 1800;
    model_attack_step = 8;
    model_attack_holdoff = 64;
    model_release_level = 600;
    model_hold_cycles = 4096;
  endfunction

  function automatic void model_write(int address, int data);
    case (address)
      ATTACK_LEVEL: model_attack_level = data & 'hFFF;
      ATTACK_STEP: model_attack_step = data & 'h3F;
      ATTACK_HOLDOFF: model_attack_holdoff = data & 'hFF;
      RELEASE_LEVEL: model_release_level = data & 'hFFF;
      HOLD_CYCLES: model_hold_cycles = data & 'hFFFF;
      default: ;
    endcase
  endfunction

  function automatic int magnitude(logic [24:0] sample);
    int i_value;
    int q_value;
    if (!sample[24])
      return 0;
    i_value = int'($signed(sample[11:0]));
    q_value = int'($signed(sample[23:12]));
    if (i_value < 0)
      i_value = -i_value;
    if (q_value < 0)
      q_value = -q_value;
    return i_value > q_value ? i_value : q_value;
  endfunction

  function automatic void model_step(int level);
    if (level >= model_attack_level && model_holdoff == 0) begin
      model_code = model_code + model_attack_step > 63 ? 63 : model_code + model_attack_step;
      model_holdoff = model_attack_holdoff;
      model_release = 0;
      expect_strobe(ticks + STROBE_DELAY, model_code);
      return;
    end
    if (model_holdoff != 0)
      model_holdoff--;
    if (level < model_release_level && model_code > 0) begin
      model_release++;
      if (model_release >= model_hold_cycles) begin
        model_release = 0;
        model_code--;
        expect_strobe(ticks + STROBE_DELAY, model_code);
      end
    end
    else
      model_release = 0;
  endfunction

  // backoff port
  function automatic void watch_backoff();
    if (!backoff_watch || ticks < watch_from_tick)
      return;
    if (backoff_strobe === 1'b1) begin
      strobes_seen++;
      if (reset_strobe_wait) begin
        if (ticks < reset_strobe_earliest)
          report_error($sformatf("strobe %0d cycles after rst_n rose, before the core reset can end",
                                 ticks - core_release_tick));
        else if (backoff_code !== 6'd0)
          report_error($sformatf("the strobe after a core reset carries code %0d", backoff_code));
        reset_strobe_wait = 1'b0;
      end
      else if (due_tick.size() != 0 && due_tick[0] == ticks) begin
        if (backoff_code !== 6'(due_code[0]))
          report_error($sformatf("strobe with code %0d, expected %0d", backoff_code, due_code[0]));
        void'(due_tick.pop_front());
        void'(due_code.pop_front());
      end
      else if (latency_wait) begin
        latency_measured = ticks - strong_tick - 1;
        latency_wait = 1'b0;
      end
      else if (!backoff_free && !(stream_on && stream_index > stim_count && ticks >= stim_end_tick + STROBE_DELAY))
        report_error($sformatf("unexpected strobe with code %0d", backoff_code));
      last_code = int'(backoff_code);
      held_code = last_code;
    end
    else if (backoff_code !== 6'(held_code)) begin
      report_error($sformatf("backoff_code went from %0d to %0d without a strobe", held_code, backoff_code));
      held_code = int'(backoff_code);
    end
    while (due_tick.size() != 0 && due_tick[0] <= ticks) begin
      report_error($sformatf("no strobe with code %0d, due %0d cycles after its sample was captured",
                             due_code[0], BACKOFF_LATENCY));
      void'(due_tick.pop_front());
      void'(due_code.pop_front());
    end
    if (reset_strobe_wait && ticks > reset_strobe_latest) begin
      report_error("no strobe with code 0 after the core reset");
      reset_strobe_wait = 1'b0;
    end
  endfunction

  // adc side
  function automatic logic [11:0] noise_value();
    return 12'($urandom_range(0, 2 * noise_limit) - noise_limit);
  endfunction

  function automatic void adc_cycle();
    logic [24:0] sample;
    ticks++;
    watch_backoff();
    sample = {1'b0, 24'($urandom)};
    if (stream_on) begin
      sample = stream_index < stim_count ? stim[stream_index][24:0] : 25'd0;
      while (strobe_next < strobe_count && int'(strobe_lines[strobe_next][39:8]) == stream_index) begin
        expect_strobe(ticks + STROBE_DELAY, int'(strobe_lines[strobe_next][5:0]));
        strobe_next++;
      end
      if (stream_index == stim_count)
        stim_end_tick = ticks;
      stream_index++;
    end
    else if (noise_on)
      sample = {1'b1, noise_value(), noise_value()};
    if (planned_tick.size() != 0 && planned_tick[0] == ticks) begin
      sample = planned_sample[0];
      void'(planned_tick.pop_front());
      void'(planned_sample.pop_front());
    end
    if (strong_pending) begin
      sample = strong_sample;
      strong_pending = 1'b0;
      strong_tick = ticks;
      latency_wait = latency_arm;
      latency_arm = 1'b0;
    end
    adc_i = sample[11:0];
    adc_q = sample[23:12];
    adc_valid = sample[24];
    if (sample[24] && rst_n)
      valid_seen = 1'b1;
    if (model_running)
      model_step(magnitude(sample));
  endfunction

  always @(posedge adc_w)
    if (!drive_narrow) begin
      #(DRIVE_DELAY);
      adc_cycle();
    end

  always @(posedge adc_n)
    if (drive_narrow) begin
      #(DRIVE_DELAY);
      adc_cycle();
    end

  // configuration queue
  function automatic logic [63:0] header(int opcode, int length, int address, int data);
    return {8'(opcode), 8'(length), 16'(address), 32'(data)};
  endfunction

  function automatic void queue_push(logic [63:0] word, int index, bit first);
    queue_word.push_back(word);
    queue_index.push_back(index);
    queue_first.push_back(first);
  endfunction

  function automatic void queue_drop(int from);
    while (queue_word.size() > from) begin
      void'(queue_word.pop_back());
      void'(queue_index.pop_back());
      void'(queue_first.pop_back());
    end
  endfunction

  function automatic void queue_register(int address, int data);
    queue_push(header(OP_REGISTER, 0, address, data), 0, 1'b1);
  endfunction

  // bench-side registers for the resets test go after the case's own start-up words
  function automatic void queue_extras(int step);
    queue_register(RELEASE_LEVEL, 0);
    queue_register(ATTACK_STEP, step);
  endfunction

  function automatic void queue_case_config(int step, bit start_only);
    int next_header;
    bit extras_done;
    next_header = 0;
    extras_done = 1'b0;
    for (int line = 0; line < config_count; line++) begin
      if (config_lines[line][95:64] != 0 && !extras_done) begin
        if (step > 0)
          queue_extras(step);
        extras_done = 1'b1;
      end
      if (config_lines[line][95:64] != 0 && start_only)
        break;
      queue_push(config_lines[line][63:0], int'(config_lines[line][95:64]), line == next_header);
      if (line == next_header)
        next_header = line + 1 + int'(config_lines[line][55:48]);
    end
    if (!extras_done && step > 0)
      queue_extras(step);
  endfunction

  // register values that the case's start-up words set, for the reference
  function automatic void model_case_registers();
    int line;
    logic [63:0] word;
    line = 0;
    while (line < config_count && config_lines[line][95:64] == 0) begin
      word = config_lines[line][63:0];
      if (word[63:56] == 8'(OP_REGISTER) && word[55:48] == 8'd0)
        model_write(int'(word[47:32]), int'(word[31:0]));
      line = line + 1 + int'(word[55:48]);
    end
  endfunction

  function automatic bit offer_allowed();
    if (queue_word.size() == 0)
      return 1'b0;
    if (queue_index[0] != 0 && !(stream_on && stream_index > queue_index[0]))
      return 1'b0;
    if (cfg_gap_percent != 0 && $urandom_range(0, 99) < cfg_gap_percent)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void config_drive();
    if (cfg_take_pending) begin
      cfg_take_pending = 1'b0;
      cfg_valid = 1'b0;
      void'(queue_word.pop_front());
      void'(queue_index.pop_front());
      void'(queue_first.pop_front());
      cfg_taken++;
      cfg_take_edge = bb_edges;
    end
    if (cfg_release_pending) begin
      cfg_release_pending = 1'b0;
      cfg_block = 1'b0;
    end
    if (!cfg_valid) begin
      if (!cfg_block && offer_allowed()) begin
        cfg_valid = 1'b1;
        cfg_data = queue_word[0];
      end
      else
        cfg_data = {$urandom, $urandom};
    end
  endfunction

  // sample stream
  function automatic bit word_matches(int index, logic [63:0] word);
    if (index >= expect_count)
      return 1'b1;
    if (expect_lines[index][64] !== 1'b1)
      return 1'b1;
    return expect_lines[index][63:0] === word;
  endfunction

  function automatic int word_position();
    if (words_mode == WORDS_JUMP)
      for (int k = 0; k < JUMP_WINDOW; k++)
        if (candidates[k])
          return word_base + k;
    return word_base;
  endfunction

  function automatic void start_jump();
    if (words_mode != WORDS_EXACT && words_mode != WORDS_JUMP && words_mode != WORDS_SUBSEQUENCE)
      return;
    word_base = word_position();
    for (int k = 0; k < JUMP_WINDOW; k++)
      candidates[k] = 1'b1;
    words_mode = WORDS_JUMP;
  endfunction

  function automatic void receive_word(logic [63:0] word);
    int found;
    int left;
    arrival_times[words_received % EXPECT_SIZE] = $realtime;
    words_received++;
    if ($isunknown(word))
      report_error($sformatf("smp_data %h is unknown", word));
    case (words_mode)
      WORDS_OFF:
        report_error($sformatf("word %h with no stream running", word));
      WORDS_EXACT: begin
        if (!word_matches(word_base, word))
          report_error($sformatf("%s word %0d: got %h, expected %h", case_name, word_base, word,
                                 expect_lines[word_base][63:0]));
        word_base++;
      end
      WORDS_SUBSEQUENCE: begin
        found = -1;
        for (int index = word_base; index < word_base + SEARCH_WINDOW; index++)
          if (word_matches(index, word)) begin
            found = index;
            break;
          end
        if (found < 0)
          report_error($sformatf("%s: word %h after word %0d is not a later word of the stream", case_name, word,
                                 word_base - 1));
        else begin
          words_skipped += found - word_base;
          word_base = found + 1;
        end
      end
      WORDS_JUMP: begin
        found = -1;
        left = 0;
        for (int k = 0; k < JUMP_WINDOW; k++)
          if (candidates[k]) begin
            candidates[k] = word_matches(word_base + k, word);
            if (candidates[k]) begin
              left++;
              if (found < 0)
                found = k;
            end
          end
        if (left == 0) begin
          report_error($sformatf("%s: word %h does not continue the stream in order after word %0d", case_name,
                                 word, word_base - 1));
          words_mode = WORDS_FREE;
        end
        else if (left == 1) begin
          words_skipped += found;
          word_base += found + 1;
          words_mode = WORDS_EXACT;
        end
        else
          word_base++;
      end
      default: ;
    endcase
  endfunction

  function automatic real arrival(int received);
    return arrival_times[received % EXPECT_SIZE];
  endfunction

  // smp_ready patterns

  function automatic bit next_ready();
    int choice;
    if (ready_mode == READY_HIGH)
      return 1'b1;
    if (ready_left == 0) begin
      if (ready_mode == READY_BOUNDED) begin
        ready_state = !ready_state;
        if (ready_state)
          ready_left = $urandom_range(56, 90);
        else if ($urandom_range(0, 3) == 0)
          ready_left = ready_low_limit;
        else
          ready_left = $urandom_range(1, ready_low_limit);
      end
      else begin
        choice = $urandom_range(0, 9);
        ready_state = choice < 6;
        ready_left = choice < 3 ? $urandom_range(10, 60) : choice < 6 ? $urandom_range(20, 200)
                     : $urandom_range(60, 400);
      end
    end
    ready_left--;
    if (ready_mode == READY_RANDOM && ready_state && ready_left % 7 < 3)
      return $urandom_range(0, 1) == 1;
    return ready_state;
  endfunction

  // reset bookkeeping and port rules

  function automatic void port_guard();
    string why;
    why = "";
    if (bb_edges < guard_from_edge)
      return;
    if (!rst_n && bb_edges - core_fall_edge >= 3)
      why = "rst_n is low";
    if (!bb_rst_n && bb_edges - bb_fall_edge >= 1)
      why = "bb_rst_n is low";
    if (bb_rst_n && bb_edges - bb_rise_edge < BB_RESET_EDGES)
      why = $sformatf("bb_rst_n rose %0d edges ago", bb_edges - bb_rise_edge);
    if (why != "" && (cfg_ready !== 1'b0 || smp_valid !== 1'b0)) begin
      if (!guard_reported)
        report_error($sformatf("cfg_ready %b, smp_valid %b while %s", cfg_ready, smp_valid, why));
      guard_reported = 1'b1;
    end
    if (no_words_wait && valid_seen)
      no_words_wait = 1'b0;
    if (no_words_wait && bb_edges - core_fall_edge >= 3 && smp_valid !== 1'b0) begin
      if (!guard_reported)
        report_error("smp_valid rose after a core reset before the stream restarted");
      guard_reported = 1'b1;
    end
  endfunction

  function automatic void sample_words();
    bit checking;
    checking = rst_n && bb_rst_n && bb_edges >= hold_resume_edge;
    if (checking && hold_pending && !(smp_valid === 1'b1 && smp_data === hold_data))
      report_error("a word on smp_data changed or was withdrawn before it was taken");
    hold_pending = 1'b0;
    if (smp_valid === 1'b1) begin
      if (smp_ready) begin
        receive_word(smp_data);
        word_edge = bb_edges + 1;
      end
      else begin
        hold_pending = 1'b1;
        hold_data = smp_data;
      end
    end
  endfunction

  always @(posedge bb_clk) begin
    #(DRIVE_DELAY);
    bb_edges++;
    config_drive();
    smp_ready = next_ready();
    #(SAMPLE_DELAY);
    port_guard();
    sample_words();
    if (cfg_valid && cfg_ready === 1'b1)
      cfg_take_pending = 1'b1;
  end

  // waits
  task automatic wait_ticks(int count);
    int target;
    real limit;
    target = ticks + count;
    limit = $realtime + count * 2.0 * NARROW_PERIOD + 100.0;
    while (ticks < target) begin
      @(posedge bb_clk);
      if ($realtime > limit)
        fatal("the ADC clock stopped");
    end
  endtask

  task automatic wait_bb(int count);
    repeat (count) @(posedge bb_clk);
  endtask

  // with start_only, stop at the first word that waits for a later sample
  task automatic wait_config_drained(bit start_only = 1'b0);
    real limit;
    limit = $realtime + 20000.0;
    forever begin
      @(posedge bb_clk);
      #(RESET_OFFSET);
      if (queue_word.size() == 0 || start_only && queue_index[0] != 0)
        break;
      if ($realtime > limit)
        fatal($sformatf("%0d configuration words still waiting for cfg_ready", queue_word.size()));
    end
  endtask

  task automatic wait_words(int target, real limit_ns, string what);
    real limit;
    limit = $realtime + limit_ns;
    while (word_position() < target) begin
      @(posedge bb_clk);
      if ($realtime > limit)
        fatal($sformatf("%s: word %0d of %s not received (%0d received)", what, target - 1, case_name,
                        words_received));
    end
  endtask

  task automatic wait_received(int target, real limit_ns, string what);
    real limit;
    limit = $realtime + limit_ns;
    while (words_received < target) begin
      @(posedge bb_clk);
      if ($realtime > limit)
        fatal($sformatf("%s: only %0d words received", what, words_received));
    end
  endtask

  // resets
  function automatic real core_period();
    return drive_narrow ? NARROW_PERIOD : WIDE_PERIOD;
  endfunction

  function automatic void set_mode(bit narrow);
    mode_narrow = narrow;
    drive_narrow = narrow;
    if (both_clocks) begin
      wide_run = 1'b1;
      narrow_run = 1'b1;
    end
    else begin
      wide_run = !narrow;
      narrow_run = narrow;
    end
  endfunction

  // a core reset alone keeps the baseband side counting, so the rest of a cut packet still goes out
  function automatic void cut_config_for_core();
    int keep;
    keep = 0;
    if (queue_word.size() != 0 && (cfg_valid || !queue_first[0])) begin
      keep = 1;
      while (keep < queue_word.size() && !queue_first[keep])
        keep++;
    end
    queue_drop(keep);
    if (keep == 0)
      cfg_block = 1'b1;
  endfunction

  // a baseband reset restarts the count at a header
  function automatic void cut_config_for_baseband(bit drop_all);
    cfg_valid = 1'b0;
    cfg_take_pending = 1'b0;
    while (queue_word.size() != 0 && (drop_all || !queue_first[0])) begin
      void'(queue_word.pop_front());
      void'(queue_index.pop_front());
      void'(queue_first.pop_front());
    end
    cfg_block = 1'b1;
  endfunction

  function automatic void reset_assert(bit core, bit baseband);
    hold_pending = 1'b0;
    hold_resume_edge = bb_edges + 4;
    guard_reported = 1'b0;
    if (core) begin
      rst_n = 1'b0;
      core_fall_edge = bb_edges;
      stream_on = 1'b0;
      backoff_watch = 1'b0;
      model_running = 1'b0;
      reset_strobe_wait = 1'b0;
      latency_wait = 1'b0;
      due_tick.delete();
      due_code.delete();
      no_words_wait = 1'b1;
      valid_seen = 1'b0;
      if (!baseband)
        cut_config_for_core();
    end
    if (baseband) begin
      bb_rst_n = 1'b0;
      bb_fall_edge = bb_edges;
      cut_config_for_baseband(core);
      start_jump();
    end
  endfunction

  function automatic void reset_release(bit core, bit baseband);
    if (core) begin
      rst_n = 1'b1;
      core_release_tick = ticks;
      watch_from_tick = ticks + 6;
      held_code = 0;
      reset_strobe_wait = 1'b1;
      reset_strobe_earliest = ticks + RESET_EDGES;
      reset_strobe_latest = ticks + 48;
      backoff_watch = 1'b1;
      model_defaults();
      model_running = model_on;
      if (cfg_block)
        cfg_release_pending = 1'b1;
    end
    if (baseband) begin
      bb_rst_n = 1'b1;
      bb_rise_edge = bb_edges;
      cfg_release_pending = 1'b1;
    end
  endfunction

  // both resets fall after time zero, so that flops with an asynchronous reset see an edge
  task automatic power_up(bit narrow);
    mode_narrow = narrow;
    drive_narrow = narrow;
    #0.5;
    rst_n = 1'b0;
    bb_rst_n = 1'b0;
    core_fall_edge = bb_edges;
    bb_fall_edge = bb_edges;
    no_words_wait = 1'b1;
    powered = 1'b1;
  endtask

  // mode_narrow must hold through a core reset, so a new mode is entered by a live switch first
  task automatic switch_live(bit narrow);
    words_mode = WORDS_FREE;
    backoff_free = 1'b1;
    stream_on = 1'b0;
    wide_run = 1'b1;
    narrow_run = 1'b1;
    #(4.0 * NARROW_PERIOD);
    mode_narrow = narrow;
    drive_narrow = narrow;
    #(16.0 * NARROW_PERIOD);
  endtask

  task automatic align_random();
    @(posedge bb_clk);
    #(RESET_OFFSET + $urandom_range(0, 600) / 1000.0);
  endtask

  // case runs
  task automatic begin_stream();
    wait_config_drained(1'b1);
    wait_ticks(64);
    if (reset_strobe_wait)
      wait_ticks(48);
    words_mode = WORDS_EXACT;
    word_base = 0;
    words_received = 0;
    words_skipped = 0;
    strobe_next = 0;
    stream_index = 0;
    stream_polluted = 1'b0;
    backoff_free = 1'b0;
    stream_on = 1'b1;
  endtask

  task automatic start_case(string name, int step, bit start_only);
    load_case(name);
    if (!powered)
      power_up(case_narrow);
    else begin
      if (case_narrow != mode_narrow)
        switch_live(case_narrow);
      align_random();
      reset_assert(1'b1, 1'b1);
    end
    set_mode(case_narrow);
    #(RESET_LENGTH);
    queue_case_config(step, start_only);
    reset_release(1'b1, 1'b1);
    if (step > 0) begin
      model_case_registers();
      model_write(RELEASE_LEVEL, 0);
      model_write(ATTACK_STEP, step);
    end
    begin_stream();
  endtask

  task automatic finish_case(int limit);
    int target;
    real budget;
    target = limit > 0 && limit < expect_count ? limit : expect_count;
    budget = (stim_count + 4 * expect_count + 4000) * core_period() * 2.0 + 20000.0;
    wait_words(target, budget, "stream");
    if (limit > 0)
      return;
    while (queue_word.size() != 0 || strobe_next < strobe_count || due_tick.size() != 0) begin
      @(posedge bb_clk);
      if ($realtime > deadline_ns - 2000.0)
        fatal($sformatf("%s: %0d config words, %0d strobes still outstanding", case_name, queue_word.size(),
                        strobe_count - strobe_next + due_tick.size()));
    end
    $display("%t  case %s: %0d words compared", $realtime, case_name, target);
  endtask

  // one full-scale sample and the code that it must give
  task automatic attack_check(int level);
    words_mode = WORDS_FREE;
    stream_polluted = 1'b1;
    strong_sample = {1'b1, 12'd0, 12'(level)};
    strong_pending = 1'b1;
    wait_ticks(STROBE_DELAY + 4);
  endtask

  task automatic measure_latency(output int latency);
    backoff_free = 1'b1;
    wait_ticks(300);
    strong_sample = {1'b1, 12'd0, 12'h800};
    latency_arm = 1'b1;
    latency_measured = -1;
    strong_pending = 1'b1;
    wait_ticks(STROBE_DELAY + 20);
    latency = latency_measured;
    if (latency_wait || latency < 0) begin
      latency_wait = 1'b0;
      report_error("no strobe after a full-scale sample");
    end
    else if (latency != BACKOFF_LATENCY)
      report_error($sformatf("backoff latency %0d cycles, expected %0d", latency, BACKOFF_LATENCY));
  endtask

  function automatic real samples_per_cycle(int first, int last, real period);
    int group;
    real early;
    real late;
    real word_period;
    group = (last - first + 1) / 4;
    if (group > 48)
      group = 48;
    if (group < 3)
      return 0.0;
    group -= group % 3;
    early = 0.0;
    late = 0.0;
    for (int k = 0; k < group; k++) begin
      early += arrival(first + k);
      late += arrival(last - group + 1 + k);
    end
    word_period = (late - early) / group / (last - group + 1 - first);
    return 4.0 * period / word_period;
  endfunction

  function automatic int pick_step(int avoid);
    int step;
    do
      step = $urandom_range(1, 7);
    while (step == avoid);
    return step;
  endfunction

  task automatic write_register(int address, int data);
    queue_register(address, data);
    wait_config_drained();
    wait_ticks(64);
    model_write(address, data);
  endtask

  // tests

  task automatic test_workload();
    int wide_latency;
    int narrow_latency;
    real wide_rate;
    real narrow_rate;
    deadline_ns = 4.0e4;
    start_case("wide_workload", 0, 1'b0);
    finish_case(0);
    wide_rate = samples_per_cycle(32, words_received - 1, WIDE_PERIOD);
    measure_latency(wide_latency);
    start_case("narrow_workload", 0, 1'b0);
    finish_case(0);
    narrow_rate = samples_per_cycle(32, words_received - 1, NARROW_PERIOD);
    measure_latency(narrow_latency);
    $display("FIGURE wide_samples_per_cycle %0.4f", wide_rate);
    $display("FIGURE narrow_samples_per_cycle %0.4f", narrow_rate);
    $display("FIGURE backoff_latency_cycles %0d", wide_latency > narrow_latency ? wide_latency : narrow_latency);
    if (wide_rate < 0.999 || narrow_rate < 0.999)
      report_error($sformatf("samples per cycle %0.4f wide, %0.4f narrow", wide_rate, narrow_rate));
  endtask

  task automatic test_case(string name);
    deadline_ns = $realtime + 5.0e4;
    start_case(name, 0, 1'b0);
    finish_case(0);
  endtask

  // a set write holds the decoder until both of its SRAM words are written, so each set-write
  // packet costs it 11 core cycles or more; in narrow the link outruns the core, and the words
  // taken on bb_clk run ahead of the decoder only by what the link buffers, under 16 words
  task automatic set_write_pace(int packets);
    int taken_before;
    real first_time;
    real spent;
    real least;
    taken_before = cfg_taken;
    for (int packet = 0; packet < packets; packet++) begin
      queue_push(header(OP_SET, 8, 40 + packet % 48, 0), 0, 1'b1);
      repeat (8)
        queue_push({$urandom, $urandom}, 0, 1'b0);
    end
    while (cfg_taken == taken_before) begin
      @(posedge bb_clk);
      #(RESET_OFFSET);
    end
    first_time = $realtime;
    wait_config_drained();
    spent = $realtime - first_time;
    least = 11.0 * ((9 * packets - LINK_WORDS) / 9 - 1) * NARROW_PERIOD;
    $display("%t  %0d set writes taken in %0.1f ns, at least %0.1f ns", $realtime, packets, spent, least);
    if (spent < least)
      report_error($sformatf("%0d set writes taken in %0.1f ns, faster than the decoder can finish them (%0.1f ns)",
                             packets, spent, least));
  endtask

  // packets whose words would change the backoff if they were decoded as headers
  function automatic logic [63:0] decoy();
    case ($urandom_range(0, 3))
      0: return header(OP_REGISTER, 0, ATTACK_STEP, 63);
      1: return header(OP_REGISTER, 0, ATTACK_LEVEL, 4095);
      2: return header('h7E, $urandom_range(1, 3), ATTACK_STEP, 0);
      default: return {$urandom, $urandom};
    endcase
  endfunction

  function automatic void queue_ignored_packet();
    int length;
    int kind;
    kind = $urandom_range(0, 7);
    case (kind)
      0: begin
        length = $urandom_range(0, 6);
        queue_push(header($urandom_range(0, 1) == 1 ? 'h00 : 'h7F, length, ATTACK_STEP, 1), 0, 1'b1);
      end
      1: begin
        length = $urandom_range(1, 3);
        queue_push(header(OP_REGISTER, length, ATTACK_STEP, 2), 0, 1'b1);
      end
      2: begin
        length = $urandom_range(0, 1) == 1 ? 7 : 9;
        queue_push(header(OP_SET, length, 90, 0), 0, 1'b1);
      end
      3: begin
        length = 8;
        queue_push(header(OP_SET, length, $urandom_range(96, 255), 0), 0, 1'b1);
      end
      4: begin
        length = 8;
        queue_push(header(OP_SET, length, $urandom_range(88, 95), 0), 0, 1'b1);
      end
      5: begin
        length = 0;
        queue_push(header(OP_REGISTER, 0, $urandom_range('hD, 'hFFFF), 7), 0, 1'b1);
      end
      6: begin
        length = 0;
        queue_push(header(OP_REGISTER, 0, PLAN, $urandom_range(12, 15)), 0, 1'b1);
      end
      default: begin
        length = 0;
        queue_push(header(OP_LOAD, 0, 0, 0), 0, 1'b1);
      end
    endcase
    repeat (length)
      queue_push(decoy(), 0, 1'b0);
  endfunction

  // packets checked through the backoff port
  task automatic packet_rounds(int rounds, int gap_percent);
    int step;
    int level;
    cfg_gap_percent = gap_percent;
    repeat (rounds) begin
      step = pick_step(model_attack_step);
      level = $urandom_range(1000, 2047);
      repeat ($urandom_range(1, 6))
        queue_ignored_packet();
      queue_register(ATTACK_STEP, pick_step(step));
      repeat ($urandom_range(0, 3))
        queue_ignored_packet();
      queue_register(ATTACK_LEVEL, level);
      queue_register(ATTACK_STEP, step);
      wait_config_drained();
      wait_ticks(64);
      model_write(ATTACK_LEVEL, level);
      model_write(ATTACK_STEP, step);
      wait_ticks(model_attack_holdoff + 2);
      strong_sample = {1'b1, 12'(level - 1), 12'(1 - level)};
      strong_pending = 1'b1;
      wait_ticks(STROBE_DELAY + 2);
      strong_sample = {1'b1, $urandom_range(0, 1) == 1 ? 12'(-level) : 12'(level), 12'd5};
      strong_pending = 1'b1;
      wait_ticks(STROBE_DELAY + 2);
    end
    cfg_gap_percent = 0;
  endtask

  task automatic fresh_core_reset();
    align_random();
    reset_assert(1'b1, 1'b0);
    #(MINIMUM_RESET);
    reset_release(1'b1, 1'b0);
    wait_ticks(64);
    words_mode = WORDS_FREE;
  endtask

  task automatic test_config();
    deadline_ns = 5.0e4;
    cfg_gap_percent = 30;
    start_case("config", 0, 1'b0);
    finish_case(0);
    cfg_gap_percent = 0;
    backoff_free = 1'b0;
    model_on = 1'b1;
    fresh_core_reset();
    write_register(RELEASE_LEVEL, 0);
    write_register(ATTACK_HOLDOFF, 8);
    packet_rounds(8, 0);
    packet_rounds(8, 40);
    $display("%t  packets: %0d strobes seen, code %0d", $realtime, strobes_seen, last_code);
  endtask

  task automatic drive_strong(int i_value, int q_value, bit valid, int wait_count);
    strong_sample = {valid, 12'(q_value), 12'(i_value)};
    strong_pending = 1'b1;
    wait_ticks(wait_count);
  endtask

  function automatic void plan_sample(int tick, int i_value, int q_value);
    planned_tick.push_back(tick);
    planned_sample.push_back({1'b1, 12'(q_value), 12'(i_value)});
  endfunction

  task automatic test_backoff();
    int base;
    int unused;
    deadline_ns = 5.0e4;
    start_case("backoff", 0, 1'b0);
    finish_case(0);
    if (last_code == 0)
      measure_latency(unused);
    backoff_free = 1'b0;
    model_on = 1'b1;
    fresh_core_reset();
    if (last_code != 0)
      report_error($sformatf("code %0d after the core reset", last_code));

    // levels, holdoff and saturation
    write_register(ATTACK_LEVEL, 1000);
    write_register(ATTACK_STEP, 5);
    write_register(ATTACK_HOLDOFF, 20);
    write_register(RELEASE_LEVEL, 700);
    write_register(HOLD_CYCLES, 40);
    drive_strong(999, -999, 1'b1, 12);
    drive_strong(-5, 1000, 1'b1, 5);
    drive_strong(1500, 0, 1'b1, 14);
    drive_strong(0, -2048, 1'b1, 2);
    drive_strong(2047, 2047, 1'b0, 30);
    repeat (14)
      drive_strong(-2048, 0, 1'b1, 21 + $urandom_range(0, 3));
    drive_strong(1200, 3, 1'b1, 30);

    // attacks one cycle inside and just outside the holdoff
    base = ticks + 8;
    plan_sample(base, 1100, 0);
    plan_sample(base + 20, 1100, 0);
    plan_sample(base + 21, 0, -1100);
    plan_sample(base + 41, 1100, 0);
    plan_sample(base + 42, -1100, 0);
    wait_ticks(60);

    // release, and a release count broken by a loud sample
    wait_ticks(40 * 3 + 10);
    drive_strong(700, 0, 1'b1, 30);
    drive_strong(699, 0, 1'b1, 45);

    // |-2048| is 2048
    write_register(ATTACK_LEVEL, 2048);
    drive_strong(2047, -2047, 1'b1, 30);
    drive_strong(5, -2048, 1'b1, 30);
    drive_strong(-2048, 0, 1'b1, 30);
    wait_ticks(100);
    $display("%t  backoff: %0d strobes seen, code %0d", $realtime, strobes_seen, last_code);
  endtask

  // a switch takes up to 8 adc_n cycles, and one asked for during or after another up to 8 from the
  // later of its request and the other's end; the word being built needs up to 4 more core cycles
  function automatic real switch_gap_bound(real reversal);
    real first_end;
    first_end = 8.0 * NARROW_PERIOD;
    if (reversal < 0.0)
      return first_end + 4.0 * NARROW_PERIOD + 3.0 * BB_PERIOD;
    return (reversal > first_end ? reversal : first_end) + 12.0 * NARROW_PERIOD + 3.0 * BB_PERIOD;
  endfunction

  task automatic switch_once(real reversal, bit backoff_check);
    int previous;
    real bound;
    real gap;
    real worst;
    real interval;
    real expected;
    int step;
    wait_received(words_received + 16, 2000.0, "before a switch");
    #($urandom_range(0, 1249) / 1000.0);
    previous = words_received;
    set_mode(!mode_narrow);
    if (reversal >= 0.0) begin
      #(reversal);
      set_mode(!mode_narrow);
    end
    bound = switch_gap_bound(reversal);
    wait_received(previous + 32, 3000.0, $sformatf("after a switch to %s", mode_narrow ? "narrow" : "wide"));
    worst = 0.0;
    for (int k = previous; k < previous + 12; k++) begin
      gap = arrival(k) - arrival(k - 1);
      if (gap > worst)
        worst = gap;
    end
    if (worst > bound)
      report_error($sformatf("words stopped for %0.2f ns around a switch (reversal %0.2f ns), bound %0.2f ns",
                             worst, reversal, bound));
    interval = (arrival(previous + 31) - arrival(previous + 13)) / 18.0;
    expected = 4.0 * core_period();
    if (interval < 0.95 * expected || interval > 1.05 * expected)
      report_error($sformatf("a word every %0.3f ns after the switch to %s, expected %0.3f ns", interval,
                             mode_narrow ? "narrow" : "wide", expected));
    if (worst > switch_worst)
      switch_worst = worst;
    if (backoff_check) begin
      step = pick_step(model_attack_step);
      write_register(ATTACK_STEP, step);
      drive_strong(-2048, 0, 1'b1, STROBE_DELAY + 4);
    end
  endtask

  task automatic test_switch();
    real offsets [14] = '{0.3, 0.9, 1.7, 2.6, 3.5, 5.0, 6.5, 8.3, 10.0, 12.5, 11.0, 11.5, 14.0, 15.5};
    deadline_ns = 3.0e4;
    both_clocks = 1'b1;
    power_up(1'b0);
    wide_run = 1'b1;
    #0.29;
    narrow_run = 1'b1;
    #(RESET_LENGTH);
    model_on = 1'b1;
    reset_release(1'b1, 1'b1);
    wait_ticks(64);
    write_register(RELEASE_LEVEL, 0);
    write_register(ATTACK_STEP, 1);
    words_mode = WORDS_FREE;
    noise_on = 1'b1;
    switch_once(-1.0, 1'b1);
    switch_once(-1.0, 1'b1);
    foreach (offsets[k]) begin
      switch_once(offsets[k], k % 3 == 0);
      switch_once(-1.0, k % 3 == 1);
    end
    $display("%t  switch: longest pause in the stream %0.2f ns", $realtime, switch_worst);
  endtask

  task automatic test_backpressure();
    int target;
    deadline_ns = 3.0e4;
    start_case("wide_workload", 0, 1'b0);
    ready_low_limit = int'($floor(14.0 * 4.0 * WIDE_PERIOD / BB_PERIOD));
    ready_state = 1'b1;
    ready_left = 60;
    ready_mode = READY_BOUNDED;
    target = expect_count < 600 ? expect_count / 2 : 300;
    wait_words(target, 20000.0, "bounded smp_ready");
    ready_mode = READY_RANDOM;
    ready_state = 1'b0;
    ready_left = 200;
    words_mode = WORDS_SUBSEQUENCE;
    wait_received(words_received + target / 2, 200000.0, "random smp_ready");
    ready_mode = READY_HIGH;
    wait_bb(80);
    start_jump();
    finish_case(word_position() + 100);
    $display("%t  wide: %0d words lost under backpressure", $realtime, words_skipped);

    ready_mode = READY_HIGH;
    start_case("narrow_workload", 0, 1'b0);
    ready_low_limit = int'($floor(14.0 * 4.0 * NARROW_PERIOD / BB_PERIOD));
    ready_state = 1'b1;
    ready_left = 60;
    ready_mode = READY_BOUNDED;
    finish_case(expect_count < 250 ? expect_count : 250);
    ready_mode = READY_HIGH;
  endtask

  // resets

  task automatic restart_case(bit with_baseband, real length, int step);
    reset_assert(1'b1, with_baseband);
    #(length);
    queue_case_config(step, 1'b1);
    reset_release(1'b1, with_baseband);
    model_case_registers();
    model_write(RELEASE_LEVEL, 0);
    model_write(ATTACK_STEP, step);
    if (model_attack_level > 2047)
      fatal({"case ", case_name, " sets ATTACK_LEVEL above full scale"});
    begin_stream();
  endtask

  task automatic reset_event(int kind, int timing, int offset, real length);
    int step;
    int previous;
    int target;
    real limit;
    step = pick_step(model_attack_step);
    if (kind == RESET_BASEBAND && stream_polluted) begin
      #($urandom_range(0, 100));
      align_random();
      restart_case(1'b0, MINIMUM_RESET, step);
      wait_words(12, 4000.0, "after rst_n");
      step = pick_step(step);
    end
    case (timing)
      AT_CONFIG: begin
        queue_register(ATTACK_STEP, pick_step(step));
        limit = $realtime + 2000.0;
        forever begin
          @(posedge bb_clk);
          #(RESET_OFFSET);
          if (queue_word.size() == 0 && bb_edges >= cfg_take_edge + offset)
            break;
          if ($realtime > limit)
            fatal("a configuration word was not taken");
        end
      end
      AT_WORD: begin
        previous = words_received;
        target = -1;
        limit = $realtime + 2000.0;
        forever begin
          @(posedge bb_clk);
          #(RESET_OFFSET);
          if (target < 0 && words_received > previous)
            target = word_edge + offset;
          if (target >= 0 && bb_edges >= target)
            break;
          if ($realtime > limit)
            fatal("no word arrived to place a reset against");
        end
      end
      AT_PACKET: begin
        previous = cfg_taken;
        queue_push(header('h7F, 8, 0, 0), 0, 1'b1);
        repeat (8)
          queue_push(header('h7E, 2, ATTACK_STEP, 63), 0, 1'b0);
        limit = $realtime + 2000.0;
        forever begin
          @(posedge bb_clk);
          #(RESET_OFFSET);
          if (cfg_taken >= previous + 3)
            break;
          if ($realtime > limit)
            fatal("the packet to be cut was not taken");
        end
      end
      default: begin
        #($urandom_range(0, 100));
        align_random();
      end
    endcase
    event_count++;
    $display("%t  reset %0d: %s, %s", $realtime, event_count,
             kind == RESET_CORE ? "rst_n" : kind == RESET_BASEBAND ? "bb_rst_n" : "both",
             timing == AT_CONFIG ? $sformatf("%0d edges after a config word was taken", offset)
             : timing == AT_WORD ? $sformatf("%0d edges after a word was taken", offset)
             : timing == AT_PACKET ? "cutting a packet" : $sformatf("at random, %0.3f ns", length));
    if (kind == RESET_BASEBAND) begin
      reset_assert(1'b0, 1'b1);
      #(length);
      queue_register(ATTACK_STEP, step);
      reset_release(1'b0, 1'b1);
      previous = word_position();
      wait_words(previous + 16, 4000.0, "after bb_rst_n");
      wait_config_drained();
      wait_ticks(64);
      model_write(ATTACK_STEP, step);
    end
    else begin
      restart_case(kind == RESET_BOTH, length, step);
      wait_words(12, 4000.0, kind == RESET_BOTH ? "after both resets" : "after rst_n");
    end
    attack_check(2047);
  endtask

  task automatic resets_in_mode(string name, bit sweep);
    int kind;
    start_case(name, pick_step(8), 1'b1);
    wait_words(12, 4000.0, "first stream");
    attack_check(2047);
    if (sweep) begin
      for (kind = RESET_CORE; kind <= RESET_BOTH; kind++)
        for (int offset = 0; offset < 8; offset++)
          reset_event(kind, AT_CONFIG, offset, MINIMUM_RESET);
      for (kind = RESET_CORE; kind <= RESET_BOTH; kind++)
        for (int offset = 0; offset < 8; offset++)
          reset_event(kind, AT_WORD, offset, MINIMUM_RESET);
    end
    for (kind = RESET_CORE; kind <= RESET_BOTH; kind++)
      reset_event(kind, AT_PACKET, 0, MINIMUM_RESET);
    for (kind = RESET_CORE; kind <= RESET_BOTH; kind++)
      reset_event(kind, AT_RANDOM, 0, MINIMUM_RESET);
    repeat (sweep ? 2 : 0)
      reset_event($urandom_range(RESET_CORE, RESET_BOTH), AT_RANDOM, 0, MINIMUM_RESET + $urandom_range(0, 16000) / 1000.0);
  endtask

  task automatic test_resets();
    deadline_ns = 6.0e4;
    model_on = 1'b1;
    resets_in_mode("reset_start", 1'b1);
    resets_in_mode("narrow_workload", 1'b0);
    $display("%t  resets: %0d reset events checked", $realtime, event_count);
  endtask

  task automatic test_startup();
    deadline_ns = 1.0e4;
    if (start_mode == "wide") begin
      start_case("reset_start", 0, 1'b1);
      finish_case(64);
      start_case("narrow_workload", 0, 1'b1);
      finish_case(64);
    end
    else begin
      start_case("narrow_workload", 0, 1'b1);
      finish_case(64);
      start_case("reset_start", 0, 1'b1);
      finish_case(64);
    end
  endtask

  initial begin
    int seed;
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      fatal("no +test given");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("start=%s", start_mode));

    case (test_name)
      "workload": test_workload();
      "training": begin
        test_case("wide_training");
        test_case("retrain");
        test_case("packet_present");
        test_case("packet_after");
      end
      "narrow_training": begin
        test_case("narrow_training");
        set_write_pace(32);
      end
      "config": begin
        test_config();
        test_case("plan_bits");
      end
      "gain_abort": test_case("gain_abort");
      "envelope": test_case("envelope");
      "backoff": test_backoff();
      "switch": test_switch();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "startup": test_startup();
      // any other case by its file name
      default: test_case(test_name);
    endcase
    close_run();
  end

endmodule
