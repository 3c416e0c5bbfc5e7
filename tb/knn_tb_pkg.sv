// ==============================================================
//  knn_tb_pkg.sv   tile model and reference search for the testbench
// ==============================================================

package knn_tb_pkg;

  // ------------------------------------------------------------
  //  Sizes
  // ------------------------------------------------------------
  localparam int LANES       = 4;
  localparam int PARTITIONS  = 4;
  localparam int MAX_POINTS  = 1024;
  localparam int MAX_QUERIES = 256;
  localparam int CELLS       = 512;
  localparam int MAX_K       = 16;
  localparam int MAX_BATCHES = MAX_QUERIES / LANES;

  // ------------------------------------------------------------
  //  Cycle bound of a tile
  // ------------------------------------------------------------
  localparam int BUILD_CYCLES = 1300;
  localparam int BATCH_CYCLES = 56;
  localparam int SHELL_CYCLES = 32;
  localparam int QUERY_CYCLES = 4;

  typedef longint unsigned key_t;

  typedef struct {
    int x;
    int y;
    int z;
    int tag;
  } item_t;

  // ------------------------------------------------------------
  //  Geometry
  // ------------------------------------------------------------
  function automatic longint distance2(item_t a, item_t b);
    longint dx;
    longint dy;
    longint dz;
    dx = longint'(a.x) - longint'(b.x);
    dy = longint'(a.y) - longint'(b.y);
    dz = longint'(a.z) - longint'(b.z);
    return dx * dx + dy * dy + dz * dz;
  endfunction

  function automatic key_t make_key(longint distance, int index);
    return (key_t'(distance) << 10) | key_t'(index);
  endfunction

  function automatic longint key_distance(key_t key);
    return longint'(key >> 10);
  endfunction

  function automatic int key_index(key_t key);
    return int'(key & 10'h3ff);
  endfunction

  function automatic int axis_cell(int value, int origin, int shift);
    int position;
    if (value < origin)
      return 0;
    position = (value - origin) >> shift;
    return (position > 7) ? 7 : position;
  endfunction

  function automatic int cell_index(int cx, int cy, int cz);
    return cx + 8 * cy + 64 * cz;
  endfunction

  function automatic int rand_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic int clip16(int value);
    if (value < 0)
      return 0;
    if (value > 65535)
      return 65535;
    return value;
  endfunction

  // ------------------------------------------------------------
  //  Tile
  // ------------------------------------------------------------
  class tile_c;
    string name;
    int    origin[3];
    int    shift;
    int    k;

    item_t points[$];
    item_t queries[$];
    bit    beat_query[$];
    int    beat_item[$];
    int    tag_used[int];

    // brute-force result of every kept query, ascending keys
    key_t  expect_key[MAX_QUERIES][MAX_K];
    int    expect_count[MAX_QUERIES];

    // shell walk
    int    batches;
    int    batch_visits[MAX_BATCHES];
    int    batch_inserts[MAX_BATCHES];
    int    batch_query[MAX_BATCHES][LANES];
    int    batch_lanes[MAX_BATCHES];
    int    batch_shells[MAX_BATCHES];
    int    batch_ranges[MAX_BATCHES];
    int    batch_stall[MAX_BATCHES];
    longint visits;
    longint insert_total;
    int    reach_count[CELLS];
    int    insert_count[CELLS];
    string model_error;

    function new(string name, int origin_x, int origin_y, int origin_z, int shift, int k);
      this.name = name;
      origin[0] = origin_x;
      origin[1] = origin_y;
      origin[2] = origin_z;
      this.shift = shift;
      this.k = k;
    endfunction

    function tile_c copy(string name);
      tile_c t;
      t = new(name, origin[0], origin[1], origin[2], shift, k);
      t.points = points;
      t.queries = queries;
      t.tag_used = tag_used;
      t.beat_query = beat_query;
      t.beat_item = beat_item;
      return t;
    endfunction

    function int kept_points();
      return (points.size() > MAX_POINTS) ? MAX_POINTS : points.size();
    endfunction

    function int kept_queries();
      return (queries.size() > MAX_QUERIES) ? MAX_QUERIES : queries.size();
    endfunction

    function int cell_of(item_t item);
      return cell_index(axis_cell(item.x, origin[0], shift),
                        axis_cell(item.y, origin[1], shift),
                        axis_cell(item.z, origin[2], shift));
    endfunction

    // lowest coordinate of cell c on one axis, for placing items
    function int cell_low(int axis, int c);
      return origin[axis] + (c << shift);
    endfunction

    function void add_point(int x, int y, int z);
      item_t item;
      item.x = clip16(x);
      item.y = clip16(y);
      item.z = clip16(z);
      item.tag = int'($urandom & 16'hffff);
      points.push_back(item);
    endfunction

    // tags are unique within a tile, so records can be matched by tag
    function void add_query(int x, int y, int z);
      item_t item;
      int tag;
      item.x = clip16(x);
      item.y = clip16(y);
      item.z = clip16(z);
      do
        tag = int'($urandom & 16'hffff);
      while (tag_used.exists(tag));
      tag_used[tag] = queries.size();
      item.tag = tag;
      queries.push_back(item);
    endfunction

    function int query_of_tag(int tag);
      if (!tag_used.exists(tag))
        return -1;
      return tag_used[tag];
    endfunction

    // a random point or query inside cell (cx, cy, cz)
    function item_t in_cell(int cx, int cy, int cz);
      item_t item;
      int size;
      size = 1 << shift;
      item.x = clip16(cell_low(0, cx) + rand_range(0, size - 1));
      item.y = clip16(cell_low(1, cy) + rand_range(0, size - 1));
      item.z = clip16(cell_low(2, cz) + rand_range(0, size - 1));
      item.tag = 0;
      return item;
    endfunction

    // ----------------------------------------------------------
    //  Beat order
    // ----------------------------------------------------------
    // mode 0 points then queries, 1 queries then points, 2 mixed
    function void order_beats(int mode);
      int np;
      int nq;
      int pi;
      int qi;
      beat_query.delete();
      beat_item.delete();
      np = points.size();
      nq = queries.size();
      pi = 0;
      qi = 0;
      while (pi < np || qi < nq) begin
        bit take_query;
        case (mode)
          0:       take_query = (pi >= np);
          1:       take_query = (qi < nq);
          default: take_query = (pi >= np) || (qi < nq && ($urandom % (np + nq)) < nq);
        endcase
        beat_query.push_back(take_query);
        if (take_query) begin
          beat_item.push_back(qi);
          qi++;
        end else begin
          beat_item.push_back(pi);
          pi++;
        end
      end
    endfunction

    function logic [63:0] beat_data(int beat);
      item_t item;
      item = beat_query[beat] ? queries[beat_item[beat]] : points[beat_item[beat]];
      return {item.tag[15:0], item.z[15:0], item.y[15:0], item.x[15:0]};
    endfunction

    // ----------------------------------------------------------
    //  Brute force
    // ----------------------------------------------------------
    function void reference();
      int np;
      np = kept_points();
      for (int q = 0; q < kept_queries(); q++) begin
        int n;
        n = 0;
        for (int p = 0; p < np; p++) begin
          key_t key;
          int slot;
          key = make_key(distance2(queries[q], points[p]), p);
          if (n == k && key >= expect_key[q][k - 1])
            continue;
          if (n < k)
            n++;
          slot = n - 1;
          while (slot > 0 && expect_key[q][slot - 1] > key) begin
            expect_key[q][slot] = expect_key[q][slot - 1];
            slot--;
          end
          expect_key[q][slot] = key;
        end
        expect_count[q] = n;
      end
    endfunction

    // ----------------------------------------------------------
    //  Shell walk
    // ----------------------------------------------------------
    // Squared distance from a query to the nearest face of the cube
    // of shells 0 to d. The cube covering the whole grid returns -1.
    function longint shell_bound(item_t query, int home[3], int d);
      longint bound;
      longint gap;
      int value[3];
      value[0] = query.x;
      value[1] = query.y;
      value[2] = query.z;
      bound = -1;
      for (int axis = 0; axis < 3; axis++) begin
        if (home[axis] - d > 0) begin
          longint face;
          face = longint'(origin[axis]) + (longint'(home[axis] - d) << shift);
          if (value[axis] < face)
            return 0;
          gap = value[axis] - face;
          if (bound < 0 || gap * gap < bound)
            bound = gap * gap;
        end
        if (home[axis] + d < 7) begin
          longint face;
          face = longint'(origin[axis]) + (longint'(home[axis] + d + 1) << shift);
          if (value[axis] >= face)
            return 0;
          gap = face - value[axis];
          if (bound < 0 || gap * gap < bound)
            bound = gap * gap;
        end
      end
      return bound;
    endfunction

    // ----------------------------------------------------------
    //  Heap timing
    // ----------------------------------------------------------
    // Cycles of one insert into a heap that holds count entries, take
    // cycle included, and the cycles the point stream stands still for it
    function int tree_depth(int entry);
      int depth;
      depth = 0;
      while (entry > 0) begin
        entry = (entry - 1) / 2;
        depth++;
      end
      return depth;
    endfunction

    function int heap_cycles(int count);
      if (count < k)
        return (count <= 2) ? 1 : 2 * tree_depth(count);
      if (k <= 2)
        return 2 * k - 1;
      return 3 * tree_depth(k - 1) + 1;
    endfunction

    function int heap_stall(int count);
      if (count < k)
        return 1;
      return (k < 3) ? k : 3;
    endfunction

    function void walk();
      int count[CELLS];
      int start[CELLS + 1];
      int fill[CELLS];
      int sorted_point[MAX_POINTS];
      int sorted_query[MAX_QUERIES];
      int qcount[CELLS];
      int np;
      int nq;

      np = kept_points();
      nq = kept_queries();
      model_error = "";
      visits = 0;
      insert_total = 0;
      foreach (reach_count[c]) begin
        reach_count[c] = 0;
        insert_count[c] = 0;
        count[c] = 0;
        qcount[c] = 0;
      end

      // point and query sort
      for (int p = 0; p < np; p++)
        count[cell_of(points[p])]++;
      start[0] = 0;
      for (int c = 0; c < CELLS; c++) begin
        start[c + 1] = start[c] + count[c];
        fill[c] = start[c];
      end
      for (int p = 0; p < np; p++) begin
        int c;
        c = cell_of(points[p]);
        sorted_point[fill[c]] = p;
        fill[c]++;
      end
      for (int q = 0; q < nq; q++)
        qcount[cell_of(queries[q])]++;
      fill[0] = 0;
      for (int c = 1; c < CELLS; c++)
        fill[c] = fill[c - 1] + qcount[c - 1];
      for (int q = 0; q < nq; q++) begin
        int c;
        c = cell_of(queries[q]);
        sorted_query[fill[c]] = q;
        fill[c]++;
      end

      // batches
      batches = (nq + LANES - 1) / LANES;
      for (int b = 0; b < batches; b++) begin
        int   lanes;
        int   home[3];
        int   hcell;
        int   size[LANES];
        key_t heap[LANES][MAX_K];
        bit   reached[CELLS];
        bit   done;
        int   stream_time;
        int   heap_free[LANES];

        lanes = (nq - b * LANES < LANES) ? nq - b * LANES : LANES;
        batch_lanes[b] = lanes;
        batch_visits[b] = 0;
        batch_inserts[b] = 0;
        batch_ranges[b] = 0;
        batch_stall[b] = 0;
        stream_time = 0;
        for (int lane = 0; lane < lanes; lane++) begin
          batch_query[b][lane] = sorted_query[b * LANES + lane];
          size[lane] = 0;
          heap_free[lane] = 0;
        end
        hcell = cell_of(queries[batch_query[b][0]]);
        home[0] = hcell % 8;
        home[1] = (hcell / 8) % 8;
        home[2] = hcell / 64;
        foreach (reached[c])
          reached[c] = 0;

        done = 0;
        for (int d = 0; d < 8 && !done; d++) begin
          batch_shells[b] = d;
          for (int dz = -d; dz <= d; dz++) begin
            for (int dy = -d; dy <= d; dy++) begin
              int y;
              int z;
              int first[2];
              int last[2];
              int ranges;
              y = home[1] + dy;
              z = home[2] + dz;
              if (y < 0 || y > 7 || z < 0 || z > 7)
                continue;
              ranges = 0;
              if (dy == d || dy == -d || dz == d || dz == -d) begin
                first[0] = (home[0] - d < 0) ? 0 : home[0] - d;
                last[0]  = (home[0] + d > 7) ? 7 : home[0] + d;
                ranges = 1;
              end else begin
                if (home[0] - d >= 0) begin
                  first[ranges] = home[0] - d;
                  last[ranges]  = home[0] - d;
                  ranges++;
                end
                if (home[0] + d <= 7) begin
                  first[ranges] = home[0] + d;
                  last[ranges]  = home[0] + d;
                  ranges++;
                end
              end
              batch_ranges[b] += ranges;
              for (int r = 0; r < ranges; r++) begin
                int low;
                int high;
                low  = cell_index(first[r], y, z);
                high = cell_index(last[r], y, z);
                for (int c = low; c <= high; c++)
                  reached[c] = 1;
                for (int address = start[low]; address < start[high + 1]; address++) begin
                  int p;
                  int resume;
                  p = sorted_point[address];
                  batch_visits[b]++;
                  stream_time++;
                  resume = stream_time;
                  for (int lane = 0; lane < lanes; lane++) begin
                    key_t key;
                    int slot;
                    int take;
                    key = make_key(distance2(queries[batch_query[b][lane]], points[p]), p);
                    if (size[lane] == k && key >= heap[lane][k - 1])
                      continue;
                    take = (heap_free[lane] > stream_time) ? heap_free[lane] : stream_time;
                    heap_free[lane] = take + heap_cycles(size[lane]);
                    if (take + heap_stall(size[lane]) > resume)
                      resume = take + heap_stall(size[lane]);
                    batch_inserts[b]++;
                    insert_count[cell_of(points[p])]++;
                    if (size[lane] < k)
                      size[lane]++;
                    slot = size[lane] - 1;
                    while (slot > 0 && heap[lane][slot - 1] > key) begin
                      heap[lane][slot] = heap[lane][slot - 1];
                      slot--;
                    end
                    heap[lane][slot] = key;
                  end
                  batch_stall[b] += resume - stream_time;
                  stream_time = resume;
                end
              end
            end
          end

          // exit test after shell d
          if (home[0] - d <= 0 && home[0] + d >= 7 && home[1] - d <= 0 && home[1] + d >= 7 &&
              home[2] - d <= 0 && home[2] + d >= 7) begin
            done = 1;
          end else begin
            done = 1;
            for (int lane = 0; lane < lanes; lane++) begin
              longint bound;
              bound = shell_bound(queries[batch_query[b][lane]], home, d);
              if (size[lane] < k || key_distance(heap[lane][k - 1]) >= bound)
                done = 0;
            end
          end
        end

        foreach (reached[c])
          if (reached[c])
            reach_count[c]++;
        visits += batch_visits[b];
        insert_total += batch_inserts[b];

        // the walk must end on the brute-force result
        for (int lane = 0; lane < lanes; lane++) begin
          int q;
          q = batch_query[b][lane];
          if (size[lane] != expect_count[q]) begin
            model_error = $sformatf("query %0d walk kept %0d points, brute force %0d", q, size[lane],
                                    expect_count[q]);
          end else begin
            for (int slot = 0; slot < size[lane]; slot++)
              if (heap[lane][slot] != expect_key[q][slot])
                model_error = $sformatf("query %0d walk and brute force differ at rank %0d", q, slot);
          end
        end
      end
    endfunction

    // ----------------------------------------------------------
    //  Cycle bound
    // ----------------------------------------------------------
    function longint batch_cycles(int b);
      return BATCH_CYCLES + batch_visits[b] + batch_stall[b] + 2 * batch_ranges[b] +
             SHELL_CYCLES * (batch_shells[b] + 1);
    endfunction

    // Cycles from the in_last handshake to the last record with out_ready
    // high: the build, the batches spread over the partitions as a free
    // partition takes the next one, and the records at one per two cycles
    function longint cycle_bound();
      longint total;
      longint longest;
      total = 0;
      longest = 0;
      for (int b = 0; b < batches; b++) begin
        total += batch_cycles(b);
        if (batch_cycles(b) > longest)
          longest = batch_cycles(b);
      end
      return BUILD_CYCLES + kept_points() + 2 * kept_queries() + (total - longest) / PARTITIONS + longest +
             (2 * k + QUERY_CYCLES) * kept_queries();
    endfunction

    function void prepare();
      reference();
      walk();
    endfunction

  endclass

endpackage
