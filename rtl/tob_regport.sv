// Register port: four-phase handshake on cfg_clk, served by the core on clk.
module tob_regport
  import tob_pkg::*;
(
  input  logic                  cfg_clk,
  input  logic                  cfg_rst,
  input  logic                  clk,
  input  logic                  rst,

  // REQUESTER, CFG_CLK
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  // STATUS, CLK
  input  logic                  init_done,
  input  logic [SEQ_W-1:0]      seq_next,
  input  logic [31:0]           events_count,
  input  logic [31:0]           release_count,
  input  logic [IDX_W:0]        live_count,

  // STATE WORDS, CLK
  output logic                  reg_st_req,
  output logic [ROW_ADDR_W-1:0] reg_st_addr,
  input  logic                  reg_st_ack,
  input  logic [63:0]           reg_st_rdata
);

  // CFG_CLK SIDE
  logic        cfg_request;                      // synchronizer source, held for one transfer
  logic        cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;                          // acknowledge after its synchronizer
  logic        cfg_idle;
  logic        cfg_start;
  logic        cfg_ack_rise;

  // A new request starts only when the core has dropped its acknowledge, so an
  // acknowledge left over from before a cfg reset is never taken for a new one.
  assign cfg_idle = ~cfg_request & ~reg_ack & ~cfg_ack;
  assign cfg_start = cfg_idle & reg_req;
  assign cfg_ack_rise = cfg_request & cfg_ack & ~reg_ack;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_request <= 1'b0;
    end else if (cfg_start) begin
      cfg_request <= 1'b1;
    end else if (~reg_req) begin
      cfg_request <= 1'b0;
    end
  end

  // Operands are frozen until the next transfer starts, because a core reset
  // can make the core repeat an access after the requester has moved on.
  always_ff @(posedge cfg_clk) begin
    if (cfg_start) begin
      cfg_we <= reg_we;
      cfg_addr <= reg_addr;
      cfg_wdata <= reg_wdata;
    end
  end

  // The acknowledge stays up until the request falls, also when a core reset
  // drops the core's own acknowledge. The core then repeats the access with
  // the frozen operands and no second rising edge is seen.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      reg_ack <= 1'b0;
    end else if (cfg_ack_rise) begin
      reg_ack <= 1'b1;
    end else if (~cfg_ack & ~cfg_request) begin
      reg_ack <= 1'b0;
    end
  end

  // CLOCK CROSSINGS
  logic        core_request;                     // request after its synchronizer
  logic        core_ack;                         // synchronizer source
  logic [31:0] core_rdata;                       // held while core_ack is high

  tob_sync u_request_sync (
    .clk (clk),
    .d   (cfg_request),
    .q   (core_request)
  );

  tob_sync u_ack_sync (
    .clk (cfg_clk),
    .d   (core_ack),
    .q   (cfg_ack)
  );

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      reg_rdata <= '0;
    end else if (cfg_ack_rise) begin
      reg_rdata <= core_rdata;
    end
  end

  // CLK SIDE
  // The access is one-hot over core_decode, core_wait, reg_st_req and core_ack, and idle
  // when none is set.
  logic        core_decode;
  logic        core_idle;
  logic        core_start;
  logic        core_we;
  logic [15:0] core_addr;
  logic        core_dropped;                     // request fell while the state port was busy
  logic        state_read;
  logic [31:0] scratch;

  logic [4:0]  settle_count;
  logic        settled;
  logic        core_wait;                        // decoded, answer held until settled
  logic        core_answer;
  logic        core_write;

  assign core_idle = ~core_decode & ~core_wait & ~reg_st_req & ~core_ack;
  assign core_start = core_idle & core_request;

  // A core reset can cut an acknowledge that the cfg side has already seen, and that side still
  // captures core_rdata up to three cfg_clk periods later. An access may start at once after the
  // reset, so a request held across it is served even if it falls soon after, but core_rdata and
  // the acknowledge wait 31 cycles (40 ns) until the capture is safely over.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= 5'd31;
    end else if (settle_count != 5'd0) begin
      settle_count <= settle_count - 5'd1;
    end
  end

  assign settled = settle_count == 5'd0;
  assign core_answer = (core_decode | core_wait) & settled & core_request;

  // A wait ends when its request falls, so that an answer never goes to a later request.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_wait <= 1'b0;
    end else if (core_decode & ~settled) begin
      core_wait <= 1'b1;
    end else if (settled | ~core_request) begin
      core_wait <= 1'b0;
    end
  end

  // REVISION FIELD
  logic [7:0]  revision;

  for (genvar i = 0; i < 8; i++) begin : g_revision
    tob_revision_bit #(
      .VALUE (REVISION[i])
    ) u_bit (
      .value (revision[i])
    );
  end

  // ADDRESS DECODE
  logic        sel_state;
  logic        sel_scratch;
  logic [31:0] read_value;

  assign sel_state = (core_addr[15:11] == REG_STATE_BASE[15:11]) & (core_addr[1:0] == 2'b00);
  assign sel_scratch = (core_addr == REG_SCRATCH);
  assign state_read = sel_state & ~core_we;

  always_comb begin
    case (core_addr)
      REG_ID:       read_value = {ID_BASE, revision};
      REG_STATUS:   read_value = {31'd0, init_done};
      REG_SEQUENCE: read_value = seq_next;
      REG_EVENTS:   read_value = events_count;
      REG_RELEASES: read_value = release_count;
      REG_LIVE:     read_value = {{(31 - IDX_W){1'b0}}, live_count};
      REG_SCRATCH:  read_value = scratch;
      default:      read_value = 32'd0;
    endcase
  end

  assign reg_st_addr = core_addr[10:3];

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (rst) begin
      core_decode <= 1'b0;
    end else begin
      core_decode <= core_start;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_st_req <= 1'b0;
    end else if (core_answer & state_read) begin
      reg_st_req <= 1'b1;
    end else if (reg_st_ack) begin
      reg_st_req <= 1'b0;
    end
  end

  // A state read can't be withdrawn, so a request that falls meanwhile is
  // remembered and its late answer dropped. Only a cfg reset does that, and
  // the next request may then already be waiting.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_dropped <= 1'b0;
    end else if (core_decode) begin
      core_dropped <= 1'b0;
    end else if (reg_st_req & ~core_request) begin
      core_dropped <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_ack <= 1'b0;
    end else if (core_answer & ~state_read) begin
      core_ack <= 1'b1;
    end else if (reg_st_req & reg_st_ack & core_request & ~core_dropped) begin
      core_ack <= 1'b1;
    end else if (~core_request) begin
      core_ack <= 1'b0;
    end
  end

  // OPERAND CAPTURE
  always_ff @(posedge clk) begin
    if (core_start) begin
      core_we <= cfg_we;
      core_addr <= cfg_addr;
    end
  end

  // ACCESS
  // A write takes effect in its decode cycle, also when its request has just fallen, since the
  // operands hold until the next transfer starts.
  assign core_write = core_decode & core_we;

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= '0;
    end else if (core_write & sel_scratch) begin
      scratch <= cfg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (core_answer & ~state_read) begin
      core_rdata <= read_value;
    end else if (reg_st_req & reg_st_ack & core_request & ~core_dropped) begin
      core_rdata <= core_addr[2] ? reg_st_rdata[63:32] : reg_st_rdata[31:0];
    end
  end

endmodule
