// Blank penalty logic for the layout change

// The layout change keeps release 1.1's cells and adds this logic beside them. Its inputs are nets of the
// routed database: register outputs (the scan flops have only an inverted output, so those arrive
// inverted), ports, and the present data and enable nets of the registers whose next state changes. Its
// outputs replace those nets at the registers. Together with the untouched cells it gives the next-state
// function of the patched RTL, which the equivalence check proves.
module penalty_logic (
  // fabric side, from the host bus registers
  input  [16:2] addr_q_n,
  input         size_ok_q_n,
  input         write_q_n,
  input  [1:0]  state_q_n,
  input         hresp_q_n,
  input         hreadyout_q_n,
  input  [1:0]  status_wait_q_n,
  input         status_enabled_q_n,
  input         status_busy_q_n,
  input         core_reset_q_n,
  input         notice_req_q_n,
  input         notice_ack_q_n,
  input         hresetn,
  input  [15:0] hwdata,
  input  [15:0] penalty_q_n,

  // fabric side, present next-state nets
  input  [1:0]  state_d,
  input         hresp_d,
  input         hreadyout_d,
  input  [15:0] hrdata_d,
  input         hrdata_enable,

  // fabric side, new next-state nets
  output [1:0]  state_next,
  output        hresp_next,
  output        hreadyout_next,
  output [15:0] hrdata_next,
  output        hrdata_enable_next,
  output        penalty_enable,
  output [15:0] penalty_next,
  output [15:0] config_next,

  // core side, configuration copy
  input         rst_q_n,
  input  [15:0] config_q_n,
  output [15:0] cfg_penalty_next,

  // core side, logit unit stage 1 and logit store
  input  [15:0] value_0,
  input  [15:0] value_1,
  input         quad_0_write,
  input  [15:0] cfg_penalty_q_n,
  input         low_offset_d,
  input  [15:0] low_value_d,
  output        low_offset_next,
  output [15:0] low_value_next,
  output [15:0] logit_0_next
);

  localparam [1:0] S_IDLE  = 2'd0;
  localparam [1:0] S_EVAL  = 2'd1;
  localparam [1:0] S_ERROR = 2'd3;

  // Register values
  wire [16:2] addr_q = ~addr_q_n;
  wire [1:0]  state_q = ~state_q_n;
  wire [1:0]  status_wait_q = ~status_wait_q_n;
  wire [15:0] penalty_q = ~penalty_q_n;
  wire [15:0] config_q = ~config_q_n;
  wire [15:0] cfg_penalty = ~cfg_penalty_q_n;
  wire        rst = ~rst_q_n;

  // Register decode
  // A transfer to 0x1000C got ERROR in release 1.1, so the old result stands for every other address.
  wire select = addr_q[16] & (addr_q[7:2] == 6'd3);
  wire mapped = select & ~size_ok_q_n & (addr_q[15:8] == 8'd0);
  wire evaluate = mapped & (state_q == S_EVAL) & hresetn;

  // Result of a transfer to the register
  wire core_reset = ~core_reset_q_n;
  wire link_ready = notice_req_q_n & notice_ack_q_n;
  wire core_ready = link_ready & (status_wait_q == 2'd0);
  wire engine_busy = ~status_enabled_q_n | ~status_busy_q_n;
  wire writing = ~write_q_n;
  wire refused = writing & (core_reset | (core_ready & engine_busy));
  wire waiting = writing & ~core_reset & ~core_ready;
  wire okay = ~refused & ~waiting;

  // Response registers
  wire [1:0] state_penalty = refused ? S_ERROR : (waiting ? S_EVAL : S_IDLE);

  assign state_next = evaluate ? state_penalty : state_d;
  assign hresp_next = evaluate ? (refused | ~hresp_q_n) : hresp_d;
  assign hreadyout_next = evaluate ? (okay | ~hreadyout_q_n) : hreadyout_d;

  // Read data
  // Release 1.1 reads 0 at this address, so the register's bits are ORed in.
  assign hrdata_next = hrdata_d | (penalty_q & {16{select & hresetn}});
  assign hrdata_enable_next = hrdata_enable | (evaluate & ~writing);

  // Penalty register and its configuration word
  assign penalty_enable = ~hresetn | (evaluate & writing & okay);
  assign penalty_next = hwdata & {16{hresetn}};
  assign config_next = penalty_q;

  // Core copy
  assign cfg_penalty_next = config_q & {16{~rst}};

  // Penalized logit 0
  wire [15:0] blank_offset = {~value_0[15], value_0[14:0]};
  wire        blank_floor = blank_offset < cfg_penalty;
  wire [15:0] blank_value = blank_floor ? 16'h8000 : value_0 - cfg_penalty;

  // Compare through one carry-save row
  wire [17:0] csa_a = {{2{value_1[15]}}, value_1};
  wire [17:0] csa_b = {2'b00, cfg_penalty};
  wire [17:0] csa_c = {{2{~value_0[15]}}, ~value_0};
  wire [17:0] csa_sum = csa_a ^ csa_b ^ csa_c;
  wire [17:0] csa_carry = {(csa_a[16:0] & csa_b[16:0]) | (csa_a[16:0] & csa_c[16:0]) |
                           (csa_b[16:0] & csa_c[16:0]), 1'b0};
  wire [17:0] blank_margin = csa_sum + csa_carry;
  wire        blank_beaten = blank_floor ? (value_1 != 16'h8000) : ~blank_margin[17];

  // Stage 1 and the store
  assign low_offset_next = quad_0_write ? blank_beaten : low_offset_d;
  assign low_value_next = quad_0_write ? (blank_beaten ? value_1 : blank_value) : low_value_d;
  assign logit_0_next = quad_0_write ? blank_value : value_0;

endmodule
