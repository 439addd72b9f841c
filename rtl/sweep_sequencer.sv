// Sweep sequencer

module sweep_sequencer
  import pie_pkg::*;
#(
  parameter  int SLOTS      = 16,
  localparam int LANE_SLOTS = SLOTS / 2,
  localparam int SLOT_BITS  = $clog2(LANE_SLOTS)
) (
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            scan_en,
  input  logic                            step_start,
  output logic                            sweep_complete,
  output logic [7:0]                      swept,

  input  logic [63:0]                     halo_filled,
  input  logic [7:0]                      home_filled,
  input  logic [63:0][5:0]                halo_count,
  input  logic [7:0][5:0]                 home_count,

  output logic [RECORD_RAMS-1:0]          read_enable,
  output logic [7:0]                      read_address,
  input  logic [RECORD_RAMS-1:0][63:0]    read_data,
  input  logic [RECORD_RAMS-1:0]          read_lost,

  output logic                            stream_hit,
  output logic [63:0]                     stream_record,
  output logic [5:0]                      stream_offset,
  output logic                            stream_self,
  output logic [4:0]                      stream_atom,
  output logic                            stream_load,
  output logic [4:0]                      stream_slot,
  output logic                            slots_clear,

  input  logic [1:0]                      queue_full_next,
  output logic [3:0]                      cause_next,
  input  logic [1:0]                      lane_busy,

  output logic                            drain_valid,
  output logic                            drain_lane,
  output logic [7:0]                      drain_index,
  output logic [SLOT_BITS-1:0]            drain_slot,
  input  logic                            drain_taken,
  input  logic                            drain_pending,
  input  logic                            drain_accepted,
  input  logic                            drain_held_next
);

  localparam int TAG_BITS = $clog2(SLOTS + NEIGHBORS * CELL_ATOMS + 1);

  typedef enum logic [3:0] {
    IDLE,
    WAIT,
    SETUP,
    START,
    PRIME,
    RUN,
    BARRIER,
    DRAIN,
    SWEPT,
    FINISH
  } state_t;

  // Describe one stream read
  typedef struct packed {
    logic                   valid;
    logic                   load;
    logic [4:0]             neighbor;
    logic                   following_valid;
    logic [4:0]             following;
    logic [4:0]             atom;
    logic [4:0]             final_atom;
    logic [4:0]             slot;
    logic [RECORD_RAMS-1:0] select;
    logic [2:0]             row_base;
    logic [TAG_BITS-1:0]    tag;
  } read_t;

  state_t state;
  state_t state_next;
  logic   stall;

  // Load the sequencer's stall copy
  logic no_eligible_next;

  assign cause_next = {drain_held_next, no_eligible_next, queue_full_next};

  stall_causes u_causes (
    .clk        (clk),
    .reset_n    (reset_n),
    .cause_next (cause_next),
    .stall      (stall)
  );

  // Find the eligible home cells
  logic [7:0] eligible_next;
  logic [7:0] eligible;

  for (genvar home = 0; home < 8; home++) begin : g_eligible
    logic [NEIGHBORS-1:0] neighbor_filled;

    for (genvar neighbor = 0; neighbor < NEIGHBORS; neighbor++) begin : g_neighbor
      localparam logic [5:0] POSITION = neighbor_position(3'(home), neighbor);

      if (is_inner(POSITION)) begin : g_home
        assign neighbor_filled[neighbor] = home_filled[inner_home(POSITION)];
      end
      else begin : g_halo
        assign neighbor_filled[neighbor] = halo_filled[POSITION];
      end
    end

    assign eligible_next[home] = &neighbor_filled;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || step_start)
      eligible <= '0;
    else
      eligible <= eligible_next;
  end

  // Pick the lowest unswept eligible cell
  logic [7:0] candidates;
  logic [2:0] candidate;

  assign candidates = eligible & ~swept;

  always_comb begin
    candidate = '0;
    for (int home = 7; home >= 0; home--)
      if (candidates[home])
        candidate = 3'(home);
  end

  // Map the neighbors of the current cell
  logic [2:0]                                 home_cell;
  logic                                       home_empty;
  logic [5:0]                                 home_atoms;
  logic [NEIGHBORS-1:0][5:0]                  neighbor_count_next;
  logic [NEIGHBORS-1:0][4:0]                  neighbor_final;
  logic [NEIGHBORS-1:0]                       neighbor_nonempty;
  logic [NEIGHBORS-1:0][RECORD_RAMS-1:0]      neighbor_select;
  logic [NEIGHBORS-1:0][2:0]                  neighbor_base;
  logic                                       table_clk;

  assign home_atoms = home_count[home_cell];

  for (genvar neighbor = 0; neighbor < NEIGHBORS; neighbor++) begin : g_map
    logic [7:0][5:0]                  count_by_home;
    logic [7:0][RECORD_RAMS-1:0]      select_by_home;
    logic [7:0][2:0]                  base_by_home;

    for (genvar home = 0; home < 8; home++) begin : g_home
      localparam logic [5:0] POSITION = neighbor_position(3'(home), neighbor);
      localparam logic [5:0] SLOT     = halo_slot(POSITION);

      if (is_inner(POSITION)) begin : g_inner
        assign count_by_home[home]  = home_count[inner_home(POSITION)];
        assign select_by_home[home] = RECORD_RAMS'(1) << HOME_RAM;
        assign base_by_home[home]   = inner_home(POSITION);
      end
      else begin : g_halo
        assign count_by_home[home]  = halo_count[POSITION];
        assign select_by_home[home] = RECORD_RAMS'(1) << SLOT[5:3];
        assign base_by_home[home]   = SLOT[2:0];
      end
    end

    assign neighbor_count_next[neighbor] = count_by_home[home_cell];
    assign neighbor_select[neighbor]     = select_by_home[home_cell];
    assign neighbor_base[neighbor]       = base_by_home[home_cell];
  end

  clock_gate u_table_gate (
    .clk       (clk),
    .enable    (state == SETUP),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int neighbor = 0; neighbor < NEIGHBORS; neighbor++) begin
      neighbor_nonempty[neighbor] <= neighbor_count_next[neighbor] != '0;
      neighbor_final[neighbor]    <= 5'(neighbor_count_next[neighbor] - 6'd1);
    end
  end

  // Find the next cell with atoms after each neighbor
  function automatic logic [5:0] next_nonempty(input logic [NEIGHBORS-1:0] nonempty, input int after);
    logic [NEIGHBORS-1:0] later;
    logic [5:0]           found;
    later = nonempty & ~((NEIGHBORS'(1) << (after + 1)) - NEIGHBORS'(1));
    found = '0;
    for (int neighbor = 0; neighbor < NEIGHBORS; neighbor++)
      if (later[neighbor] && !(|(later & ((NEIGHBORS'(1) << neighbor) - NEIGHBORS'(1)))))
        found = found | {1'b1, 5'(neighbor)};
    return found;
  endfunction

  logic [NEIGHBORS-1:0][5:0] next_cell;
  logic [5:0]                first_cell;
  logic                      next_clk;
  logic [NEIGHBORS-1:0]      search_nonempty;

  // Search with the home cell's bit forced
  // The table and the first read are used only for a home cell with atoms, whose bit is
  // then set, so no search passes it. Forcing the bit lets synthesis drop the branches
  // that reach the neighbors after it.
  assign search_nonempty = neighbor_nonempty | (NEIGHBORS'(1) << SELF_NEIGHBOR);
  assign first_cell      = next_nonempty(search_nonempty, -1);

  clock_gate u_next_gate (
    .clk       (clk),
    .enable    (state == START),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  // Hold only the entries that the search can change
  // With the home cell's bit forced, every search before it finds a cell, the search after
  // the neighbor just before it always finds the home cell, and none follows the last
  // neighbor. Those parts are written as constants: as registers they would hold only their
  // power-up value until the first START, and the netlist would not keep them.
  for (genvar neighbor = 0; neighbor < NEIGHBORS; neighbor++) begin : g_next
    logic [5:0] found;
    assign found = next_nonempty(search_nonempty, neighbor);

    if (neighbor == SELF_NEIGHBOR - 1) begin : g_home
      assign next_cell[neighbor] = {1'b1, 5'(SELF_NEIGHBOR)};
    end
    else if (neighbor == NEIGHBORS - 1) begin : g_last
      assign next_cell[neighbor] = '0;
    end
    else if (neighbor < SELF_NEIGHBOR) begin : g_before
      logic [4:0] index;
      always_ff @(posedge next_clk)
        index <= found[4:0];
      assign next_cell[neighbor] = {1'b1, index};
    end
    else begin : g_after
      logic [5:0] entry;
      always_ff @(posedge next_clk)
        entry <= found;
      assign next_cell[neighbor] = entry;
    end
  end

  // Step to the next read of the stream
  // Each read carries the cell after its own, so that a cell change is one
  // table look-up.
  function automatic read_t successor(input read_t current);
    read_t next;

    next     = current;
    next.tag = current.tag + 1'b1;

    if (current.atom != current.final_atom) begin
      next.atom = current.atom + 5'd1;
      next.slot = current.slot + 5'd1;
    end
    else begin
      next.valid                             = current.following_valid;
      next.load                              = 1'b0;
      next.neighbor                          = current.following;
      {next.following_valid, next.following} = next_cell[current.following];
      next.atom                              = '0;
      next.slot                              = '0;
      next.final_atom                        = neighbor_final[current.following];
      next.select                            = neighbor_select[current.following];
      next.row_base                          = neighbor_base[current.following];
    end
    return next;
  endfunction

  // Track the group bounds
  logic [5:0] group_base;
  logic [5:0] group_end;
  logic [4:0] drain_count;
  logic [5:0] drain_atom;
  logic       drain_last;
  logic       more_groups;

  assign drain_atom  = group_base + 6'(drain_count);
  assign more_groups = group_end != home_atoms;

  // Track the expected read, its successor and the read at the RAM pins
  read_t                  expected;
  read_t                  expected_next;
  read_t                  following;
  logic                   following_clk;
  read_t                  first;
  read_t                  request;
  read_t                  request_next;
  logic                   take;
  logic                   read_lost_now;
  logic                   in_order;
  logic                   expected_clk;
  logic [RECORD_RAMS-1:0] output_select;

  assign first = '{
    valid:           1'b1,
    load:            1'b1,
    neighbor:        5'(SELF_NEIGHBOR),
    following_valid: first_cell[5],
    following:       first_cell[4:0],
    atom:            group_base[4:0],
    final_atom:      5'(group_end - 6'd1),
    slot:            '0,
    select:          RECORD_RAMS'(1) << HOME_RAM,
    row_base:        home_cell,
    tag:             '0
  };

  // Hold the successor of the expected read ready. A take then needs no look-up.
  assign take          = stream_hit && !stall;
  assign expected_next = take ? following : expected;
  assign read_lost_now = |read_lost;

  // Compare the request with both reads and let the late take pick one
  logic matches_expected;
  logic matches_following;

  assign matches_expected  = request.tag == expected.tag;
  assign matches_following = request.tag == following.tag;
  assign in_order          = request.valid && !read_lost_now
                             && (take ? matches_following : matches_expected);

  // Read ahead when S0 will take the read in flight, else read the expected record again
  always_comb begin
    request_next = '0;
    if (state == PRIME)
      request_next = expected;
    else if (state == RUN)
      request_next = in_order ? successor(request) : expected_next;
  end

  clock_gate u_expected_gate (
    .clk       (clk),
    .enable    (state == START || take),
    .scan_en   (scan_en),
    .gated_clk (expected_clk)
  );

  always_ff @(posedge expected_clk)
    expected <= state == START ? first : following;

  // Load the first record into both at the start, then step the successor once
  clock_gate u_following_gate (
    .clk       (clk),
    .enable    (state == START || state == PRIME || take),
    .scan_en   (scan_en),
    .gated_clk (following_clk)
  );

  always_ff @(posedge following_clk)
    following <= state == START ? first : successor(following);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request    <= '0;
      stream_hit <= 1'b0;
    end
    else begin
      request    <= request_next;
      stream_hit <= state == RUN && in_order;
    end
  end

  assign read_enable  = request.select;
  assign read_address = {request.row_base, request.atom};

  // Carry the record's tags beside the RAM output
  logic [5:0] request_offset;

  always_comb begin
    request_offset = '0;
    for (int neighbor = 0; neighbor < NEIGHBORS; neighbor++)
      if (request.neighbor == 5'(neighbor))
        request_offset = neighbor_offset(neighbor);
  end

  always_ff @(posedge clk) begin
    output_select <= request.select;
    stream_offset <= request_offset;
    stream_self   <= !request.load && request.neighbor == 5'(SELF_NEIGHBOR);
    stream_atom   <= request.atom;
    stream_load   <= request.load;
    stream_slot   <= request.slot;
  end

  // Select the RAM output for S0
  always_comb begin
    stream_record = '0;
    for (int ram = 0; ram < RECORD_RAMS; ram++)
      stream_record = stream_record | (read_data[ram] & {64{output_select[ram]}});
  end

  // Wait for both lanes to empty
  // The lanes' busy is registered here, so the barrier ignores its first cycle.
  logic lanes_busy;
  logic barrier_settled;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lanes_busy      <= 1'b1;
      barrier_settled <= 1'b0;
    end
    else begin
      lanes_busy      <= |lane_busy;
      barrier_settled <= state == BARRIER;
    end
  end

  // Drain the group one slot per cycle
  assign drain_valid = state == DRAIN;
  assign drain_index = {home_cell, drain_atom[4:0]};
  assign drain_lane  = drain_count[0];
  assign drain_slot  = SLOT_BITS'(drain_count[4:1]);
  assign drain_last  = drain_atom + 6'd1 == group_end;

  // Run the group phases
  // A finished cell passes through SWEPT, so that the no-eligible cause never
  // depends on force_ready.
  always_comb begin
    state_next = state;
    case (state)
      IDLE:
        if (step_start)
          state_next = WAIT;
      WAIT:
        if (|candidates)
          state_next = SETUP;
      SETUP:
        state_next = home_empty ? SWEPT : START;
      START:
        state_next = PRIME;
      PRIME:
        state_next = RUN;
      RUN:
        if (!expected_next.valid)
          state_next = BARRIER;
      BARRIER:
        if (barrier_settled && !lanes_busy)
          state_next = DRAIN;
      DRAIN:
        if (drain_taken && drain_last)
          state_next = more_groups ? START : SWEPT;
      SWEPT:
        state_next = &swept ? FINISH : WAIT;
      FINISH:
        if (!drain_pending || drain_accepted)
          state_next = IDLE;
      default:
        state_next = IDLE;
    endcase
  end

  // Flag the wait for an eligible cell
  assign no_eligible_next = (state == IDLE && step_start)
                            || (state == WAIT && !(|candidates))
                            || (state == SWEPT && !(&swept));

  assign slots_clear = state == START;

  // Signal completion in the cycle that accepts the last word, so that the
  // step ends at the same edge.
  assign sweep_complete = state == FINISH && (!drain_pending || drain_accepted);

  // Mark the cell swept
  logic cell_done;

  assign cell_done = (state == SETUP && home_empty)
                     || (state == DRAIN && drain_taken && drain_last && !more_groups);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      swept <= '0;
    end
    else begin
      state <= state_next;
      if (step_start)
        swept <= '0;
      else if (cell_done)
        swept[home_cell] <= 1'b1;
    end
  end

  // Set up the cell, its groups and the drain count
  always_ff @(posedge clk) begin
    if (state == WAIT) begin
      home_cell  <= candidate;
      home_empty <= home_count[candidate] == '0;
    end
    if (state == SETUP) begin
      group_base <= '0;
      group_end  <= home_atoms > 6'(SLOTS) ? 6'(SLOTS) : home_atoms;
    end
    else if (state == DRAIN && drain_taken && drain_last) begin
      group_base <= group_end;
      group_end  <= home_atoms - group_end > 6'(SLOTS) ? group_end + 6'(SLOTS) : home_atoms;
    end
    if (state != DRAIN)
      drain_count <= '0;
    else if (drain_taken)
      drain_count <= drain_count + 5'd1;
  end

  // Check the group phases
  assert property (@(posedge clk) reset_n |-> !take || state == RUN)
    else $error("stream record taken outside a group");
  assert property (@(posedge clk) reset_n |-> !step_start || state == IDLE)
    else $error("step start while the sweep is running");
  assert property (@(posedge clk) reset_n && state == START |-> neighbor_nonempty[SELF_NEIGHBOR])
    else $error("next-cell table loaded for a home cell without atoms");

endmodule
