// Release sequencer: work queue, record walk, parking, replay and market-state markers.
module tob_release
  import tob_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // WORK QUEUE
  input  logic                         wq_push,
  input  wi_kind_t                     wq_kind,
  input  logic [INSTR_W-1:0]           wq_instr,
  input  logic                         wq_dir,
  input  logic [NLEV_W-1:0]            wq_nlevels,
  input  logic [LEVELS-1:0][IDX_W-1:0] wq_heads,
  input  logic [LEVELS-1:0][IDX_W-1:0] wq_tails,
  input  bands_t                       wq_bands,
  output logic                         wq_almost_full,

  // ORDER STORE
  output logic                         walk_rd_valid,
  output logic [IDX_W-1:0]             walk_rd_idx,
  input  logic                         walk_rd_grant,
  input  record_t                      walk_rd_data,
  input  logic                         walk_rd_live,
  output logic [1:0]                   rel_free_valid,
  output logic [1:0][IDX_W-1:0]        rel_free_idx,
  output logic                         rel_live_clear_valid,
  output logic [IDX_W-1:0]             rel_live_clear_idx,
  output logic                         rel_link_valid,
  output logic [IDX_W-1:0]             rel_link_idx,
  output logic [IDX_W-1:0]             rel_link_next,
  input  logic                         rel_link_ready,

  // STATE PORT
  output logic                         st_req,
  output logic                         st_we,
  output logic [ROW_ADDR_W-1:0]        st_addr,
  output logic [63:0]                  st_wdata,
  input  logic [63:0]                  st_rdata,

  // GATE
  output logic                         gate_in_valid,
  output record_t                      gate_in_rec,
  output logic [IDX_W-1:0]             gate_in_idx,
  output bands_t                       gate_in_bands,
  input  logic                         gate_in_ready,
  input  logic                         gate_drained,
  output logic                         halt_set_valid,
  output logic [INSTR_W-1:0]           halt_set_instr,
  output logic                         halt_clear_valid,
  output logic [INSTR_W-1:0]           halt_clear_instr,
  input  logic [INSTRUMENTS-1:0]       halted
);

  // WORK ITEMS
  // The ingress samples wq_almost_full in the cycle before it accepts, so four
  // pushes, the new event's included, can still arrive after the flag rises.
  // It rises when fewer than four places are free, and four pushes fill the
  // queue to its last place.
  localparam int QUEUE_DEPTH = 7;                // active item plus the ring
  localparam int QUEUE_ROOM = 4;
  localparam int RING_DEPTH = QUEUE_DEPTH - 1;
  localparam int QUEUE_COUNT_W = 3;
  localparam int LIST_W = LEVELS * IDX_W;
  localparam int ITEM_W = 2 + INSTR_W + NLEV_W + 2 * LIST_W;

  typedef struct packed {
    wi_kind_t                     kind;
    logic [INSTR_W-1:0]           instr;
    logic [NLEV_W-1:0]            nlevels;
    logic [LEVELS-1:0][IDX_W-1:0] heads;         // new bands in the low bits for a band update
    logic [LEVELS-1:0][IDX_W-1:0] tails;
  } item_t;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_WALK,
    ST_REPLAY,
    ST_PARK_WRITE,
    ST_PARK_LINK,
    ST_HALT_WRITE,
    ST_RESUME_DATA,
    ST_RESUME_WRITE
  } state_t;

  state_t state;

  item_t                    push_item;
  item_t                    active;
  logic                     active_valid;
  logic [LIST_W-1:0]        active_heads_flat;
  item_t                    ring_head;
  logic [QUEUE_COUNT_W-1:0] ring_count;
  logic                     ring_empty;
  logic                     ring_push;
  logic                     ring_pop;
  logic                     load_push;
  logic                     pop;

  always_comb begin
    push_item.kind = wq_kind;
    push_item.instr = wq_instr;
    push_item.nlevels = wq_nlevels;
    push_item.heads = wq_heads;
    push_item.tails = wq_tails;
    if (wq_kind == WI_BAND) begin
      push_item.heads = LIST_W'(wq_bands);
    end
  end

  assign active_heads_flat = active.heads;

  // Direction plays no part here, and a band update uses only the low bits of
  // the head list.
  logic unused_item_bits;

  assign unused_item_bits = ^{wq_dir, active_heads_flat[LIST_W-1:64]};

  // QUEUE
  // A push goes straight to the active item only when nothing is queued or
  // active, so the late walk-end signal never steers the ring's write port.
  assign ring_empty = ring_count == '0;
  assign load_push = ~active_valid & ring_empty & wq_push;
  assign ring_push = wq_push & ~load_push;
  assign ring_pop = (~active_valid | pop) & ~ring_empty;

  tob_release_queue #(
    .WIDTH   (ITEM_W),
    .DEPTH   (RING_DEPTH),
    .COUNT_W (QUEUE_COUNT_W)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (ring_push),
    .push_data (push_item),
    .pop       (ring_pop),
    .head      (ring_head),
    .count     (ring_count)
  );

  assign wq_almost_full = ({2'b00, active_valid} + ring_count) > QUEUE_COUNT_W'(QUEUE_DEPTH - QUEUE_ROOM);

  // DISPATCH
  logic active_item;
  logic active_marker;
  logic active_halted;
  logic drained;
  logic item_empty;
  logic park_start;
  logic walk_start;
  logic marker_start;
  logic halt_start;
  logic band_write;
  logic resume_start;

  assign active_item = active_valid & (active.kind == WI_ITEM);
  assign active_marker = active_valid & (active.kind != WI_ITEM);
  assign active_halted = halted[active.instr];

  // Markers wait for the last record of earlier items to leave the gate.
  logic data_valid;

  assign drained = gate_drained & ~data_valid;

  assign item_empty = (state == ST_IDLE) & active_item & (active.nlevels == '0);
  assign park_start = (state == ST_IDLE) & active_item & (active.nlevels != '0) & active_halted;
  assign walk_start = ((state == ST_IDLE) & active_item & (active.nlevels != '0) & ~active_halted) | (state == ST_REPLAY);
  assign marker_start = (state == ST_IDLE) & active_marker & drained;
  assign halt_start = marker_start & (active.kind == WI_HALT);
  assign band_write = marker_start & (active.kind == WI_BAND);
  assign resume_start = marker_start & (active.kind == WI_RESUME);

  assign halt_set_valid = halt_start;
  assign halt_set_instr = active.instr;
  assign halt_clear_valid = resume_start;
  assign halt_clear_instr = active.instr;

  // WALK
  // The only path from the store's read data back to its address is the
  // next-pointer select below; every select is a register.
  logic             walking;
  logic             follow_next;                 // address comes from the record on the port
  logic [IDX_W-1:0] walk_base;
  logic [IDX_W-1:0] saved_idx;
  logic             issued;
  logic             at_tail;
  logic             last_level;
  logic             walk_done;
  logic             level_step;

  assign walking = walk_start | (state == ST_WALK);
  assign walk_base = (state == ST_WALK) ? saved_idx : active.heads[0];
  assign walk_rd_idx = follow_next ? walk_rd_data.next : walk_base;
  assign walk_rd_valid = walking & gate_in_ready;
  assign issued = walk_rd_valid & walk_rd_grant;
  assign at_tail = walk_rd_idx == active.tails[0];
  assign last_level = active.nlevels == NLEV_W'(1);
  assign walk_done = issued & at_tail & last_level;
  assign level_step = issued & at_tail & ~last_level;

  always_ff @(posedge clk) begin
    if (rst) begin
      follow_next <= 1'b0;
      saved_idx <= '0;
    end else begin
      follow_next <= issued & ~at_tail;
      if (walking) begin
        saved_idx <= level_step ? active.heads[1] : walk_rd_idx;
      end
    end
  end

  // RECORD DATA
  logic             data_last;
  logic [IDX_W-1:0] data_idx;
  logic             bands_read;
  bands_t           bands;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
      data_last <= 1'b0;
      data_idx <= '0;
      bands_read <= 1'b0;
    end else begin
      data_valid <= issued;
      data_last <= walk_done;
      data_idx <= walk_rd_idx;
      bands_read <= walk_start;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bands <= '0;
    end else if (bands_read) begin
      bands <= st_rdata;
    end
  end

  assign gate_in_valid = data_valid & walk_rd_live;
  assign gate_in_rec = walk_rd_data;
  assign gate_in_idx = data_idx;
  assign gate_in_bands = bands_read ? bands_t'(st_rdata) : bands;

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_live_clear_valid <= 1'b0;
      rel_live_clear_idx <= '0;
    end else begin
      rel_live_clear_valid <= gate_in_valid;
      rel_live_clear_idx <= data_idx;
    end
  end

  tob_release_free u_free (
    .clk             (clk),
    .rst             (rst),
    .data_valid      (data_valid),
    .data_last       (data_last),
    .data_idx        (data_idx),
    .data_level_head (walk_rd_data.level_head),
    .rel_free_valid  (rel_free_valid),
    .rel_free_idx    (rel_free_idx)
  );

  // PARK
  // The pending tail is joined to the first head, then each level's tail to
  // the next level's head.
  pending_t         word1;
  pending_t         park_word;
  logic [IDX_W-1:0] last_tail;
  logic [IDX_W-1:0] park_tail;
  logic             link_pending;
  logic [IDX_W-1:0] pending_tail;
  logic             link_level;
  logic             park_done;

  assign word1 = st_rdata;

  always_comb begin
    last_tail = active.tails[0];
    for (int i = 1; i < LEVELS; i++) begin
      if (active.nlevels == NLEV_W'(i + 1)) begin
        last_tail = active.tails[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (park_start) begin
      park_tail <= last_tail;
    end
  end

  always_comb begin
    park_word = '0;
    park_word.halted = 1'b1;
    park_word.pending_valid = 1'b1;
    park_word.pending_head = word1.pending_valid ? word1.pending_head : active.heads[0];
    park_word.pending_tail = park_tail;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_pending <= 1'b0;
      pending_tail <= '0;
    end else if (state == ST_PARK_WRITE) begin
      link_pending <= word1.pending_valid;
      pending_tail <= word1.pending_tail;
    end else if ((state == ST_PARK_LINK) & rel_link_ready) begin
      link_pending <= 1'b0;
    end
  end

  assign link_level = (state == ST_PARK_LINK) & ~link_pending & (active.nlevels > NLEV_W'(1));
  assign park_done = (state == ST_PARK_LINK) & ~link_pending & (active.nlevels <= NLEV_W'(1));

  assign rel_link_valid = ((state == ST_PARK_LINK) & link_pending) | link_level;
  assign rel_link_idx = link_pending ? pending_tail : active.tails[0];
  assign rel_link_next = link_pending ? active.heads[0] : active.heads[1];

  // STATE PORT
  pending_t halt_word;

  always_comb begin
    halt_word = word1;
    halt_word.halted = 1'b1;
  end

  always_comb begin
    st_req = 1'b0;
    st_we = 1'b0;
    st_addr = {active.instr, 1'b1};
    st_wdata = '0;
    if (walk_start) begin
      st_req = 1'b1;
      st_addr = {active.instr, 1'b0};
    end
    if (park_start | halt_start | resume_start) begin
      st_req = 1'b1;
    end
    if (band_write) begin
      st_req = 1'b1;
      st_we = 1'b1;
      st_addr = {active.instr, 1'b0};
      st_wdata = active_heads_flat[63:0];
    end
    case (state)
      ST_PARK_WRITE: begin
        st_req = 1'b1;
        st_we = 1'b1;
        st_wdata = park_word;
      end
      ST_HALT_WRITE: begin
        st_req = 1'b1;
        st_we = 1'b1;
        st_wdata = halt_word;
      end
      ST_RESUME_DATA: begin
        st_req = ~word1.pending_valid;
        st_we = 1'b1;
      end
      ST_RESUME_WRITE: begin
        st_req = 1'b1;
        st_we = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // SEQUENCE
  logic step_pop;
  logic walk_pops;

  assign step_pop = item_empty
                  | band_write
                  | (state == ST_HALT_WRITE)
                  | ((state == ST_RESUME_DATA) & ~word1.pending_valid)
                  | (state == ST_RESUME_WRITE)
                  | park_done;
  assign walk_pops = active.kind == WI_ITEM;
  assign pop = step_pop | (walk_done & walk_pops);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_IDLE;
    end else begin
      case (state)
        ST_IDLE: begin
          if (park_start) begin
            state <= ST_PARK_WRITE;
          end else if (walk_start & ~walk_done) begin
            state <= ST_WALK;
          end else if (halt_start) begin
            state <= ST_HALT_WRITE;
          end else if (resume_start) begin
            state <= ST_RESUME_DATA;
          end
        end
        ST_WALK: begin
          if (walk_done) begin
            state <= (active.kind == WI_RESUME) ? ST_RESUME_WRITE : ST_IDLE;
          end
        end
        ST_REPLAY: begin
          state <= walk_done ? ST_RESUME_WRITE : ST_WALK;
        end
        ST_PARK_WRITE: begin
          state <= ST_PARK_LINK;
        end
        ST_PARK_LINK: begin
          if (park_done) begin
            state <= ST_IDLE;
          end
        end
        ST_RESUME_DATA: begin
          state <= word1.pending_valid ? ST_REPLAY : ST_IDLE;
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // ACTIVE ITEM
  // The end of a level is known only late in the cycle, from the record on
  // the read port and the grant, so it is the last select into the register.
  // A resume becomes a one-level walk of the pending list.
  item_t shifted;
  item_t settled;
  item_t level_end;
  item_t next_active;
  logic  walk_end;

  always_comb begin
    shifted = active;
    shifted.nlevels = active.nlevels - 1'b1;
    shifted.heads = {{IDX_W{1'b0}}, active.heads[LEVELS-1:1]};
    shifted.tails = {{IDX_W{1'b0}}, active.tails[LEVELS-1:1]};
  end

  always_comb begin
    settled = active;
    if ((~active_valid | step_pop) & ~ring_empty) begin
      settled = ring_head;
    end else if (load_push) begin
      settled = push_item;
    end else if (link_level & rel_link_ready) begin
      settled = shifted;
    end else if ((state == ST_RESUME_DATA) & word1.pending_valid) begin
      settled.nlevels = NLEV_W'(1);
      settled.heads[0] = word1.pending_head;
      settled.tails[0] = word1.pending_tail;
    end
  end

  always_comb begin
    level_end = shifted;
    if (last_level) begin
      level_end = (walk_pops & ~ring_empty) ? ring_head : active;
    end
  end

  assign walk_end = issued & at_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_valid <= 1'b0;
    end else begin
      active_valid <= ring_pop | load_push | (active_valid & ~pop);
    end
  end

  assign next_active = walk_end ? level_end : settled;

  // Only the fields that reach the ports are reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      active.kind <= WI_ITEM;
      active.instr <= '0;
      active.nlevels <= '0;
      active.heads[0] <= '0;
      active.tails[0] <= '0;
    end else begin
      active.kind <= next_active.kind;
      active.instr <= next_active.instr;
      active.nlevels <= next_active.nlevels;
      active.heads[0] <= next_active.heads[0];
      active.tails[0] <= next_active.tails[0];
    end
  end

  always_ff @(posedge clk) begin
    active.heads[LEVELS-1:1] <= next_active.heads[LEVELS-1:1];
    active.tails[LEVELS-1:1] <= next_active.tails[LEVELS-1:1];
  end

endmodule
