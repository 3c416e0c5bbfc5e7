// ==============================================================
//  lane_bound_tb.sv   exit bound of one lane against a model
// ==============================================================

module lane_bound_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import knn_pkg::*;

  // ------------------------------------------------------------
  //  Clock and ports
  // ------------------------------------------------------------
  localparam int PERIOD        = 1000;
  localparam int RANDOM_CASES  = 4000;
  localparam int READY_TIMEOUT = 40;
  localparam int FACE_LIMIT    = 1 << 19;
  localparam int FINITE_LIMIT  = 1 << 17;
  localparam int SHOWN_ERRORS  = 20;

  logic               clk_core = 1'b0;
  logic               rst_n = 1'b0;
  logic               query_load = 1'b0;
  logic [47:0]        query_data = '0;
  logic               active = 1'b1;
  logic [47:0]        query;
  logic               accept_valid;
  logic [KEY_W-1:0]   accept_key;
  logic               heap_full = 1'b0;
  logic [KEY_W-1:0]   heap_root = '0;
  logic               bound_start = 1'b0;
  logic [18:0]        face_low [3] = '{default: '0};
  logic [18:0]        face_high [3] = '{default: '0};
  logic [2:0]         low_exists = '0;
  logic [2:0]         high_exists = '0;
  logic               bound_ready;
  logic               exit_ok;

  always #(PERIOD / 2) clk_core = ~clk_core;

  lane u_lane (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .query_load   (query_load),
    .query_data   (query_data),
    .active       (active),
    .query        (query),
    .stall        (1'b0),
    .point_coords ('0),
    .score_valid  (1'b0),
    .score_index  ('0),
    .heap_full    (heap_full),
    .heap_root    (heap_root),
    .accept_valid (accept_valid),
    .accept_key   (accept_key),
    .accept_take  (1'b0),
    .bound_start  (bound_start),
    .face_low     (face_low),
    .face_high    (face_high),
    .low_exists   (low_exists),
    .high_exists  (high_exists),
    .bound_ready  (bound_ready),
    .exit_ok      (exit_ok)
  );

  // ------------------------------------------------------------
  //  Model
  // ------------------------------------------------------------
  // Faces are numbered as in the lane: 2*axis is the low face and
  // 2*axis+1 the high face of the axis.
  logic [47:0] query_value;
  int          face_distance [6];
  bit          face_exists [6];
  bit          model_outside;
  int          model_nearest;
  bit          model_infinite;
  longint      model_bound;

  function automatic void run_model();
    int coordinate;

    model_outside = 1'b0;
    for (int axis = 0; axis < 3; axis++) begin
      coordinate                = int'(query_value[16*axis +: 16]);
      face_exists[2*axis]       = low_exists[axis];
      face_exists[2*axis+1]     = high_exists[axis];
      face_distance[2*axis]     = coordinate - int'(face_low[axis]);
      face_distance[2*axis+1]   = int'(face_high[axis]) - coordinate;
      if (low_exists[axis] && face_distance[2*axis] < 0) begin
        model_outside = 1'b1;
      end
      if (high_exists[axis] && face_distance[2*axis+1] <= 0) begin
        model_outside = 1'b1;
      end
    end

    // A missing face reads as the largest 19-bit distance
    model_nearest = FACE_LIMIT - 1;
    for (int face = 0; face < 6; face++) begin
      if (face_exists[face] && face_distance[face] < model_nearest) begin
        model_nearest = face_distance[face];
      end
    end

    model_infinite = !model_outside && model_nearest >= FINITE_LIMIT;
    if (model_outside || model_infinite) begin
      model_bound = 0;
    end else begin
      model_bound = longint'(model_nearest) * longint'(model_nearest);
    end
  endfunction

  // ------------------------------------------------------------
  //  Coverage
  // ------------------------------------------------------------
  int nearest_count [6] = '{default: 0};
  int high_bit7_clear_count = 0;
  int tie_count = 0;
  int outside_count = 0;
  int infinite_count = 0;
  int missing_count = 0;

  function automatic void count_case();
    int winners;
    int winner;

    if (model_outside) begin
      outside_count++;
      return;
    end
    if (model_infinite) begin
      infinite_count++;
    end
    for (int face = 0; face < 6; face++) begin
      if (!face_exists[face]) begin
        missing_count++;
        break;
      end
    end

    winners = 0;
    winner  = 0;
    for (int face = 0; face < 6; face++) begin
      if (face_exists[face] && face_distance[face] == model_nearest) begin
        winners++;
        winner = face;
      end
    end
    if (winners > 1) begin
      tie_count++;
    end else if (winners == 1) begin
      nearest_count[winner]++;
      if (winner % 2 == 1 && !model_infinite && model_nearest[7] == 1'b0) begin
        high_bit7_clear_count++;
      end
    end
  endfunction

  // ------------------------------------------------------------
  //  Checks
  // ------------------------------------------------------------
  int cases = 0;
  int failed = 0;
  int errors_shown = 0;

  function automatic string describe_case();
    string text;

    text = $sformatf("query %0d %0d %0d", query_value[15:0], query_value[31:16], query_value[47:32]);
    for (int axis = 0; axis < 3; axis++) begin
      text = {text, $sformatf(", axis %0d low %s high %s", axis,
                              low_exists[axis]  ? $sformatf("%0d", face_low[axis])  : "none",
                              high_exists[axis] ? $sformatf("%0d", face_high[axis]) : "none")};
    end
    return text;
  endfunction

  function automatic void report(input string name, input string finding, inout bit case_failed);
    case_failed = 1'b1;
    if (errors_shown < SHOWN_ERRORS) begin
      errors_shown++;
      $display("ERROR %s: %s (%s)", name, finding, describe_case());
    end
  endfunction

  // exit_ok is combinational in heap_full and heap_root, so several
  // roots are tried against one bound
  task automatic check_exit(input string name, inout bit case_failed);
    logic [DIST_W-1:0] roots [5];
    logic              expected;

    heap_full = 1'b0;
    #1;
    if (exit_ok !== 1'b0) begin
      report(name, $sformatf("exit_ok %b with the heap not full, expected 0", exit_ok), case_failed);
    end

    roots[0] = '0;
    roots[1] = '1;
    roots[2] = DIST_W'(model_bound);
    roots[3] = DIST_W'(model_bound) - 1'b1;
    roots[4] = DIST_W'(model_bound) + 1'b1;
    heap_full = 1'b1;
    foreach (roots[index]) begin
      heap_root = {roots[index], INDEX_W'($urandom)};
      expected  = model_infinite || (roots[index] < DIST_W'(model_bound));
      #1;
      if (exit_ok !== expected) begin
        report(name, $sformatf("exit_ok %b with heap root distance %0d, expected %b",
                               exit_ok, roots[index], expected), case_failed);
      end
    end
    heap_full = 1'b0;
  endtask

  task automatic load_query(input logic [47:0] value);
    @(negedge clk_core);
    query_load = 1'b1;
    query_data = value;
    @(negedge clk_core);
    query_load  = 1'b0;
    query_value = value;
  endtask

  // Faces and query are set by the caller. The start is sampled at one
  // edge, and bound_ready must fall at that edge and rise within the
  // time limit.
  task automatic run_bound(input string name, output bit case_failed);
    int cycles;

    case_failed = 1'b0;
    @(negedge clk_core);
    bound_start = 1'b1;
    @(negedge clk_core);
    bound_start = 1'b0;
    if (bound_ready !== 1'b0) begin
      report(name, $sformatf("bound_ready %b after the start, expected 0", bound_ready), case_failed);
    end

    cycles = 0;
    while (bound_ready !== 1'b1 && cycles < READY_TIMEOUT) begin
      @(negedge clk_core);
      cycles++;
    end
    if (bound_ready !== 1'b1) begin
      report(name, $sformatf("bound_ready not asserted within %0d cycles", READY_TIMEOUT), case_failed);
    end
  endtask

  task automatic check_case(input string name);
    bit case_failed;

    run_model();
    count_case();
    run_bound(name, case_failed);

    if (u_lane.bound_infinite !== model_infinite) begin
      report(name, $sformatf("bound_infinite %b, expected %b (nearest %0d)",
                             u_lane.bound_infinite, model_infinite, model_nearest), case_failed);
    end
    if (u_lane.bound !== DIST_W'(model_bound)) begin
      report(name, $sformatf("bound %0d, expected %0d (nearest %0d%s)", u_lane.bound, model_bound,
                             model_nearest, model_outside ? ", outside" : ""), case_failed);
    end
    check_exit(name, case_failed);

    cases++;
    if (case_failed) begin
      failed++;
    end
  endtask

  // The released lane runs the bound of an inactive lane in full and
  // the grade ends it at once, so only exit_ok is judged
  task automatic check_inactive(input string name);
    bit case_failed;

    run_model();
    active = 1'b0;
    run_bound(name, case_failed);
    heap_full = 1'b0;
    #1;
    if (exit_ok !== 1'b1) begin
      report(name, $sformatf("exit_ok %b in an inactive lane, expected 1", exit_ok), case_failed);
    end
    active = 1'b1;

    cases++;
    if (case_failed) begin
      failed++;
    end
  endtask

  // ------------------------------------------------------------
  //  Face placement
  // ------------------------------------------------------------
  task automatic place_faces(input int low_distance [3], input int high_distance [3]);
    for (int axis = 0; axis < 3; axis++) begin
      face_low[axis]  = 19'(int'(query_value[16*axis +: 16]) - low_distance[axis]);
      face_high[axis] = 19'(int'(query_value[16*axis +: 16]) + high_distance[axis]);
    end
  endtask

  // Distances of the six faces: the chosen face at near, the others
  // farther by far
  task automatic directed_faces(input int chosen, input int near, input int far);
    int low_distance [3];
    int high_distance [3];

    for (int axis = 0; axis < 3; axis++) begin
      low_distance[axis]  = (2*axis == chosen)   ? near : near + far;
      high_distance[axis] = (2*axis+1 == chosen) ? near : near + far;
    end
    low_exists  = '1;
    high_exists = '1;
    place_faces(low_distance, high_distance);
  endtask

  // ------------------------------------------------------------
  //  Random cases
  // ------------------------------------------------------------
  function automatic int random_base();
    case ($urandom_range(7))
      0:       return $urandom_range(3);
      1:       return $urandom_range(255);
      2:       return $urandom_range(511) & ~32'h80;
      3:       return (1 << $urandom_range(16)) + $urandom_range(2) - 1;
      4:       return FINITE_LIMIT - 2 + $urandom_range(3);
      5:       return $urandom_range(FACE_LIMIT - 1);
      default: return $urandom_range(FINITE_LIMIT - 1);
    endcase
  endfunction

  // Another face lies farther than the nearest by one of these. A
  // spread of 0 makes a tie, and 128 on a base with bit 7 clear
  // differs from it in bit 7 alone.
  function automatic int random_spread();
    case ($urandom_range(7))
      0:       return 0;
      1:       return 1;
      2:       return 128;
      3:       return $urandom_range(16);
      4:       return $urandom_range(255);
      5:       return $urandom_range(65535);
      default: return $urandom_range(FACE_LIMIT - 1);
    endcase
  endfunction

  task automatic random_case();
    int nearest_face;
    int base;
    int distance [6];
    int coordinate;
    int low_distance [3];
    int high_distance [3];

    nearest_face = $urandom_range(5);
    base         = random_base();
    for (int face = 0; face < 6; face++) begin
      distance[face] = (face == nearest_face) ? base : base + random_spread();
    end

    // Faces go missing one time in six, and all of them one time in 64
    for (int axis = 0; axis < 3; axis++) begin
      low_exists[axis]  = (2*axis == nearest_face)   || ($urandom_range(5) != 0);
      high_exists[axis] = (2*axis+1 == nearest_face) || ($urandom_range(5) != 0);
    end
    if ($urandom_range(63) == 0) begin
      low_exists  = '0;
      high_exists = '0;
    end

    // A low face can lie at most the query coordinate below it, and a
    // high face at least 1 above it and within 19 bits
    for (int axis = 0; axis < 3; axis++) begin
      low_distance[axis]  = (distance[2*axis] > 65535) ? 65535 : distance[2*axis];
      high_distance[axis] = (distance[2*axis+1] < 1) ? 1 : distance[2*axis+1];
      if (low_exists[axis]) begin
        coordinate = $urandom_range(65535, low_distance[axis]);
      end else begin
        coordinate = $urandom_range(65535);
      end
      if (high_distance[axis] > FACE_LIMIT - 1 - coordinate) begin
        high_distance[axis] = FACE_LIMIT - 1 - coordinate;
      end
      query_value[16*axis +: 16] = 16'(coordinate);
    end

    // One case in 16 has the query outside one existing face
    if ($urandom_range(15) == 0) begin
      if ($urandom_range(1) == 0) begin
        low_distance[$urandom_range(2)] = -1 - int'($urandom_range(300));
      end else begin
        high_distance[$urandom_range(2)] = -int'($urandom_range(300));
      end
    end

    load_query(query_value);
    place_faces(low_distance, high_distance);
    check_case("random");
  endtask

  // ------------------------------------------------------------
  //  Sequence
  // ------------------------------------------------------------
  int          seed = 1;
  int          low_distance [3];
  int          high_distance [3];
  int          nearest_values [4] = '{90, 218, 384, 33000};
  logic [47:0] centre = {16'd42000, 16'd41000, 16'd40000};

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    repeat (4) @(negedge clk_core);
    rst_n = 1'b1;
    load_query(centre);

    // Each face nearest in turn, with bit 7 of its distance clear and set
    foreach (nearest_values[index]) begin
      for (int face = 0; face < 6; face++) begin
        directed_faces(face, nearest_values[index], 131);
        check_case($sformatf("face %0d nearest at %0d", face, nearest_values[index]));
      end
    end

    // Query on a low face, which is inside
    directed_faces(2, 0, 50);
    check_case("query on a low face");

    // No face at all
    low_exists  = '0;
    high_exists = '0;
    check_case("all faces missing");

    // High faces alone, at the largest finite nearest and the smallest infinite one
    low_distance  = '{0, 0, 0};
    high_distance = '{FINITE_LIMIT - 1, FINITE_LIMIT, FINITE_LIMIT + 5};
    low_exists    = '0;
    high_exists   = '1;
    place_faces(low_distance, high_distance);
    check_case("nearest 2^17 - 1");
    high_distance = '{FINITE_LIMIT + 1, FINITE_LIMIT, FINITE_LIMIT + 5};
    place_faces(low_distance, high_distance);
    check_case("nearest 2^17");

    // Query outside each face in turn, just below a low face and on a high face
    low_exists  = '1;
    high_exists = '1;
    for (int face = 0; face < 6; face++) begin
      low_distance  = '{740, 740, 740};
      high_distance = '{740, 740, 740};
      if (face % 2 == 0) begin
        low_distance[face / 2] = -1;
      end else begin
        high_distance[face / 2] = 0;
      end
      place_faces(low_distance, high_distance);
      check_case($sformatf("query outside face %0d", face));
    end

    // Inactive lane, inside and outside
    directed_faces(3, 500, 10);
    check_inactive("inactive lane");
    low_distance  = '{-5, 100, 100};
    high_distance = '{100, 100, 100};
    place_faces(low_distance, high_distance);
    check_inactive("inactive lane outside");

    repeat (RANDOM_CASES) begin
      random_case();
    end

    // The random cases must have reached every face
    $display("lane_bound: nearest face 0 to 5: %0d %0d %0d %0d %0d %0d, high with bit 7 clear %0d, ties %0d",
             nearest_count[0], nearest_count[1], nearest_count[2], nearest_count[3], nearest_count[4],
             nearest_count[5], high_bit7_clear_count, tie_count);
    $display("lane_bound: outside %0d, infinite %0d, with a face missing %0d",
             outside_count, infinite_count, missing_count);
    foreach (nearest_count[face]) begin
      if (nearest_count[face] == 0) begin
        $display("ERROR coverage: face %0d never the nearest", face);
        failed++;
      end
    end
    if (high_bit7_clear_count == 0 || tie_count == 0 || outside_count == 0 || infinite_count == 0
        || missing_count == 0) begin
      $display("ERROR coverage: a class of case never occurred");
      failed++;
    end

    $display("lane_bound: %0d cases, %0d failed", cases, failed);
    if (failed != 0) begin
      $fatal(1, "lane_bound: FAIL");
    end
    $finish;
  end

endmodule
