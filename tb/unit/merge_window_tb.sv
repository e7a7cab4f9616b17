module merge_window_tb;

  localparam int DEPTH = 32;
  localparam int ENTRY_W = $clog2(DEPTH);
  localparam int WATCHDOG = 200000;

  typedef enum int { FREE, WAITING, IN_FLIGHT } state_t;
  typedef enum int { NONE, FOLD, ALLOCATE, STALL_OVERLAP, STALL_MISMATCH, STALL_ISSUE, STALL_FULL } action_t;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.625 clk = ~clk;

  // DUT
  logic               quad_valid = 1'b0;
  logic [63:0]        quad_data = '0;
  logic               quad_credit;
  logic               head_valid;
  logic [63:0]        head_data;
  logic               head_pop;
  logic               issue_valid;
  logic [ENTRY_W-1:0] issue_entry;
  logic               issue_ready = 1'b0;
  logic               issue_row_valid;
  logic [ENTRY_W-1:0] issue_row_entry;
  logic [63:0]        issue_row;
  logic               release_valid = 1'b0;
  logic [ENTRY_W-1:0] release_entry = '0;
  logic               fold_event;
  logic               stall_event;

  qai_slice_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .quad_valid  (quad_valid),
    .quad_data   (quad_data),
    .quad_credit (quad_credit),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_pop   (head_pop)
  );

  qai_merge_window dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_pop       (head_pop),
    .issue_valid     (issue_valid),
    .issue_entry     (issue_entry),
    .issue_ready     (issue_ready),
    .issue_row_valid (issue_row_valid),
    .issue_row_entry (issue_row_entry),
    .issue_row       (issue_row),
    .release_valid   (release_valid),
    .release_entry   (release_entry),
    .fold_event      (fold_event),
    .stall_event     (stall_event)
  );

  // QUAD AND ROW FIELDS
  function automatic logic [63:0] make_quad(int x, int y, logic [3:0] cov, logic [15:0] slots, int n, int tag);
    return {15'(tag), 3'(n), slots, cov, 13'(y), 13'(x)};
  endfunction

  function automatic logic [63:0] quad_to_row(logic [63:0] q);
    return {q[29:26], q[63:49], q[48:46], q[25:13], q[12:0], q[45:30]};
  endfunction

  function automatic logic [25:0] row_position(logic [63:0] r);
    return r[41:16];
  endfunction

  function automatic logic [17:0] row_kind(logic [63:0] r);
    return r[59:42];
  endfunction

  // REFERENCE MODEL
  state_t      m_state [DEPTH];
  logic [63:0] m_row [DEPTH];
  int          m_age [$];
  logic [63:0] m_queue [$];
  int          m_count [STALL_FULL+1] = '{default: 0};
  action_t     m_action;
  logic        m_row_valid;
  int          m_row_entry;
  logic [63:0] m_row_data;
  logic        m_fold_event;
  logic        m_stall_event;
  int          errors = 0;
  longint      cycle = 0;

  task automatic model_reset();
    for (int e = 0; e < DEPTH; e++)
      m_state[e] = FREE;
    m_age.delete();
    m_queue.delete();
    m_row_valid = 1'b0;
    m_fold_event = 1'b0;
    m_stall_event = 1'b0;
  endtask

  function automatic action_t decide(output int target);
    logic [63:0] head_row;
    logic        overlap;
    int          hit;
    int          issued;

    target = -1;
    if (m_queue.size() == 0)
      return NONE;
    head_row = quad_to_row(m_queue[0]);
    overlap = 1'b0;
    hit = -1;
    for (int e = 0; e < DEPTH; e++) begin
      if (m_state[e] != FREE && row_position(m_row[e]) == row_position(head_row)) begin
        if ((m_row[e][63:60] & head_row[63:60]) != 0)
          overlap = 1'b1;
        if (m_state[e] == WAITING)
          hit = e;
      end
    end
    issued = (issue_ready && m_age.size() > 0) ? m_age[0] : -1;
    if (overlap)
      return STALL_OVERLAP;
    if (hit >= 0) begin
      if (row_kind(m_row[hit]) != row_kind(head_row))
        return STALL_MISMATCH;
      if (hit == issued)
        return STALL_ISSUE;
      target = hit;
      return FOLD;
    end
    for (int e = 0; e < DEPTH; e++) begin
      if (m_state[e] == FREE) begin
        target = e;
        return ALLOCATE;
      end
    end
    return STALL_FULL;
  endfunction

  task automatic fail(string what);
    $display("BENCH FAIL cycle %0d: %s", cycle, what);
    errors++;
    if (errors >= 20) begin
      $display("BENCH FAIL %0d errors, stopped", errors);
      $finish;
    end
  endtask

  always @(posedge clk) begin
    int          target;
    logic [63:0] head_row;

    cycle++;
    if (!rst_n) begin
      model_reset();
    end else begin
      // compare the cycle that ends at this edge
      m_action = decide(target);
      if (head_pop !== (m_action == FOLD || m_action == ALLOCATE))
        fail($sformatf("head_pop %b, expected action %s", head_pop, m_action.name()));
      if (issue_valid !== (m_age.size() > 0))
        fail($sformatf("issue_valid %b with %0d waiting", issue_valid, m_age.size()));
      else if (issue_valid && issue_entry !== ENTRY_W'(m_age[0]))
        fail($sformatf("issue_entry %0d, oldest waiting %0d", issue_entry, m_age[0]));
      if (fold_event !== m_fold_event || stall_event !== m_stall_event)
        fail($sformatf("events fold %b stall %b, expected %b %b", fold_event, stall_event, m_fold_event, m_stall_event));
      if (issue_row_valid !== m_row_valid)
        fail($sformatf("issue_row_valid %b", issue_row_valid));
      else if (m_row_valid && (issue_row_entry !== ENTRY_W'(m_row_entry) || issue_row !== m_row_data))
        fail($sformatf("entry %0d row %h, expected entry %0d row %h", issue_row_entry, issue_row, m_row_entry, m_row_data));
      m_count[m_action]++;

      // issue
      m_row_valid = 1'b0;
      if (issue_valid && issue_ready && m_age.size() > 0) begin
        m_row_valid = 1'b1;
        m_row_entry = m_age.pop_front();
        m_row_data = m_row[m_row_entry];
        m_state[m_row_entry] = IN_FLIGHT;
      end

      // fold or allocate
      if (m_action == FOLD || m_action == ALLOCATE) begin
        head_row = quad_to_row(m_queue.pop_front());
        if (m_action == ALLOCATE) begin
          m_row[target] = head_row;
          m_state[target] = WAITING;
          m_age.push_back(target);
        end else begin
          m_row[target][63:60] = m_row[target][63:60] | head_row[63:60];
          for (int p = 0; p < 4; p++)
            if (head_row[60+p])
              m_row[target][4*p +: 4] = head_row[4*p +: 4];
        end
      end
      m_fold_event = (m_action == FOLD);
      m_stall_event = (m_action == STALL_OVERLAP || m_action == STALL_MISMATCH);

      // release
      if (release_valid) begin
        if (m_state[release_entry] != IN_FLIGHT)
          fail($sformatf("bench released entry %0d which is not in flight", release_entry));
        m_state[release_entry] = FREE;
      end

      if (quad_valid)
        m_queue.push_back(quad_data);
    end
  end

  // QUAD SENDER
  // Credits follow the spine protocol: four at reset, one back per quad_credit pulse.
  int credits = 4;

  always @(posedge clk) begin
    if (!rst_n)
      credits <= 4;
    else
      credits <= credits - int'(quad_valid) + int'(quad_credit);
  end

  task automatic send(logic [63:0] q);
    @(negedge clk);
    while (credits == 0) begin
      quad_valid = 1'b0;
      @(negedge clk);
    end
    quad_valid = 1'b1;
    quad_data = q;
    @(negedge clk);
    quad_valid = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // DATAPATH STAND-IN
  // Issued entries are released after release_delay cycles, in issue order unless release_any
  // is set. hold_release keeps every entry in flight.
  int     release_delay = 8;
  logic   release_any = 1'b0;
  logic   hold_release = 1'b0;
  int     ready_percent = 100;
  int     flight_entry [$];
  longint flight_due [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      flight_entry.delete();
      flight_due.delete();
    end else if (issue_row_valid) begin
      flight_entry.push_back(int'(issue_row_entry));
      flight_due.push_back(cycle + release_delay);
    end
  end

  always @(negedge clk) begin
    int pick;

    release_valid = 1'b0;
    if (rst_n && !hold_release && flight_entry.size() > 0) begin
      pick = release_any ? $urandom_range(flight_entry.size() - 1) : 0;
      if (flight_due[pick] <= cycle) begin
        release_valid = 1'b1;
        release_entry = ENTRY_W'(flight_entry[pick]);
        flight_entry.delete(pick);
        flight_due.delete(pick);
      end
    end
    if (ready_percent >= 0)
      issue_ready = ($urandom_range(99) < ready_percent);
  end

  task automatic drain();
    hold_release = 1'b0;
    ready_percent = 100;
    while (m_queue.size() > 0 || m_age.size() > 0 || flight_entry.size() > 0 || quad_valid || issue_row_valid)
      @(negedge clk);
    idle(2);
  endtask

  task automatic expect_count(action_t action, int start_count, string what);
    if (m_count[action] <= start_count)
      fail($sformatf("%s: no %s seen", what, action.name()));
  endtask

  // DIRECTED CASES
  // Each case puts the window into the state of one model counterexample and checks the stall
  // or write that the rules require there.
  task automatic case_fold_against_issue();
    int start_count = m_count[STALL_ISSUE];

    ready_percent = -1;
    issue_ready = 1'b0;
    hold_release = 1'b1;
    send(make_quad(5, 9, 4'b0001, 16'h0003, 2, 100));
    idle(2);
    send(make_quad(5, 9, 4'b0010, 16'h0040, 2, 100));
    issue_ready = 1'b1;
    @(negedge clk);
    issue_ready = 1'b0;
    idle(3);
    expect_count(STALL_ISSUE, start_count, "fold against issue");
    drain();
  endtask

  task automatic case_overlap_in_flight();
    int start_count = m_count[STALL_OVERLAP];

    hold_release = 1'b1;
    send(make_quad(7, 7, 4'b0011, 16'h0011, 1, 3));
    idle(4);
    send(make_quad(7, 7, 4'b0110, 16'h0220, 1, 3));
    idle(6);
    expect_count(STALL_OVERLAP, start_count, "overlap with an entry in flight");
    drain();
  endtask

  task automatic case_stale_row();
    hold_release = 1'b0;
    send(make_quad(1, 2, 4'b1111, 16'hABCD, 3, 9));
    drain();
    send(make_quad(3, 4, 4'b0001, 16'h0005, 3, 9));
    drain();
  endtask

  task automatic case_other_tag_and_count();
    int start_count = m_count[STALL_MISMATCH];

    ready_percent = -1;
    issue_ready = 1'b0;
    send(make_quad(2, 2, 4'b0001, 16'h0001, 1, 20));
    send(make_quad(2, 2, 4'b0010, 16'h0020, 1, 21));
    send(make_quad(2, 2, 4'b0100, 16'h0300, 2, 21));
    idle(6);
    expect_count(STALL_MISMATCH, start_count, "other tag or count");
    drain();
  endtask

  task automatic case_issue_order();
    ready_percent = -1;
    issue_ready = 1'b0;
    send(make_quad(10, 0, 4'b0001, 16'h0001, 0, 1));
    send(make_quad(11, 0, 4'b0001, 16'h0001, 0, 1));
    send(make_quad(10, 0, 4'b1000, 16'h7000, 0, 1));
    send(make_quad(10, 0, 4'b0001, 16'h0002, 0, 1));
    idle(4);
    drain();
  endtask

  task automatic case_fold_chain();
    int start_count = m_count[FOLD];

    ready_percent = -1;
    issue_ready = 1'b0;
    send(make_quad(20, 20, 4'b0001, 16'h0001, 4, 77));
    send(make_quad(20, 20, 4'b0010, 16'h0020, 4, 77));
    send(make_quad(20, 20, 4'b0100, 16'h0300, 4, 77));
    send(make_quad(20, 20, 4'b1000, 16'h4000, 4, 77));
    idle(4);
    if (m_count[FOLD] < start_count + 3)
      fail("fold chain: three folds expected");
    drain();
  endtask

  task automatic case_full_window();
    int start_count = m_count[STALL_FULL];

    ready_percent = -1;
    issue_ready = 1'b0;
    for (int i = 0; i <= DEPTH; i++)
      send(make_quad(i, 100, 4'b0001, 16'(i), 1, 5));
    idle(4);
    expect_count(STALL_FULL, start_count, "full window");
    drain();
  endtask

  task automatic case_release_any_order();
    release_any = 1'b1;
    release_delay = 3;
    for (int i = 0; i < 12; i++)
      send(make_quad(i % 3, 0, 4'(1 << (i % 4)), 16'(i * 4369), 1, 2));
    drain();
    release_any = 1'b0;
    release_delay = 8;
  endtask

  // RANDOM TRAFFIC
  // Few positions and two tags, so that folds, overlaps and mismatches are frequent.
  task automatic random_traffic(int quads);
    logic [3:0] coverage;

    for (int i = 0; i < quads; i++) begin
      ready_percent = 20 + 10 * ((i / 500) % 8);
      release_delay = $urandom_range(12);
      release_any = (i / 1000) % 2 == 1;
      coverage = ($urandom_range(3) == 0) ? 4'($urandom_range(14) + 1) : 4'(1 << $urandom_range(3));
      send(make_quad($urandom_range(2), $urandom_range(1), coverage, 16'($urandom),
                     ($urandom_range(7) == 0), ($urandom_range(4) == 0)));
      if ($urandom_range(9) == 0)
        idle($urandom_range(6));
    end
    drain();
  endtask

  // RUNS
  initial begin
    string  test;
    int     seed;

    if (!$value$plusargs("test=%s", test))
      test = "directed";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    model_reset();

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    idle(2);

    case (test)
      "directed": begin
        case_fold_against_issue();
        case_overlap_in_flight();
        case_stale_row();
        case_other_tag_and_count();
        case_issue_order();
        case_fold_chain();
        case_full_window();
        case_release_any_order();
      end
      "random": begin
        random_traffic(8000);
      end
      "reset": begin
        ready_percent = 0;
        for (int i = 0; i < 10; i++)
          send(make_quad(i, 1, 4'b0011, 16'h1234, 1, 4));
        idle(2);
        rst_n = 1'b0;
        idle(4);
        rst_n = 1'b1;
        if (issue_valid !== 1'b0 || head_valid !== 1'b0)
          fail("window or queue not empty after reset");
        random_traffic(500);
      end
      default: fail({"unknown test ", test});
    endcase

    $display("actions: fold %0d allocate %0d stall overlap %0d mismatch %0d issue %0d full %0d",
             m_count[FOLD], m_count[ALLOCATE], m_count[STALL_OVERLAP], m_count[STALL_MISMATCH],
             m_count[STALL_ISSUE], m_count[STALL_FULL]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(WATCHDOG * 1.25);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
