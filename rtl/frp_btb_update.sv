module frp_btb_update (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  resolve_valid,
  input  logic [47:0]           resolve_pc,
  input  logic [47:0]           resolve_target,
  input  logic [2:0]            resolve_type,
  output logic                  resolve_ready,

  input  logic                  drain_valid,
  input  logic [29:0]           drain_pc,
  input  logic [37:0]           drain_target,
  input  logic [2:0]            drain_type,
  input  logic                  drain_far,
  input  logic                  drain_cleared,
  output logic                  drain_take,
  output logic                  drain_release,
  output logic                  drain_done,
  input  logic                  epoch_change,

  output logic                  update_request,
  output logic                  update_write,
  output logic [8:0]            update_set,
  output logic [3:0]            update_ways,
  output logic [63:0]           update_data,
  input  logic                  update_grant,
  input  logic [1:0][3:0][63:0] way_data,

  output logic                  ev_resolve,
  output logic                  ev_drain
);

  // resolve-update queue
  logic [3:0][29:0] queue_pc;
  logic [3:0][37:0] queue_target;
  logic [3:0][2:0]  queue_type;
  logic [3:0]       queue_far;
  logic [1:0]       queue_head;
  logic [1:0]       queue_tail;
  logic [2:0]       queue_count;
  logic             resolve_push;
  logic             resolve_pop;
  logic             resolve_waiting;

  assign resolve_ready = rst_n && queue_count != 3'd4;
  assign resolve_push = resolve_valid && resolve_ready;
  assign resolve_waiting = queue_count != 3'd0;
  assign ev_resolve = resolve_push;

  always_ff @(posedge clk) begin
    if (resolve_push) begin
      queue_pc[queue_tail] <= resolve_pc[29:0];
      queue_target[queue_tail] <= resolve_target[37:0];
      queue_type[queue_tail] <= resolve_type;
      queue_far[queue_tail] <= resolve_pc[47:38] != resolve_target[47:38];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (resolve_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (resolve_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(resolve_push) - 3'(resolve_pop);
    end
  end

  // current operation
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_READ,
    STATE_ACCESS,
    STATE_CAPTURE,
    STATE_DECIDE,
    STATE_WRITE
  } state_t;

  state_t      state;
  logic        operation_drain;
  logic [29:0] operation_pc;
  logic [37:0] operation_target;
  logic [2:0]  operation_type;
  logic        operation_far;
  logic        abort;

  assign operation_pc = operation_drain ? drain_pc : queue_pc[queue_head];
  assign operation_target = operation_drain ? drain_target : queue_target[queue_head];
  assign operation_type = operation_drain ? drain_type : queue_type[queue_head];
  assign operation_far = operation_drain ? drain_far : queue_far[queue_head];

  assign drain_take = state == STATE_IDLE && !resolve_waiting && drain_valid;
  assign abort = operation_drain && (resolve_waiting || drain_cleared || epoch_change);
  assign drain_release = abort;

  // way compare on the captured set
  logic [3:0][63:0] ways;
  logic [3:0]       way_match;
  logic [3:0]       way_invalid;
  logic [3:0]       lowest_invalid;
  logic [1:0][1:0]  victim;
  logic [3:0]       victim_way;
  logic             any_match;
  logic             any_invalid;
  logic [3:0]       chosen_way;
  logic             write_needed;

  assign ways = way_data[operation_pc[5]];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_invalid[w] = !ways[w][63];
      way_match[w] = ways[w][63] && ways[w][54:39] == operation_pc[29:14] && ways[w][59:55] == operation_pc[4:0];
    end
  end

  always_comb begin
    lowest_invalid = '0;
    any_invalid = 1'b0;
    for (int w = 0; w < 4; w++) begin
      lowest_invalid[w] = way_invalid[w] && !any_invalid;
      any_invalid = any_invalid | way_invalid[w];
    end
  end

  // A set never holds two matching ways, because every write goes to the matching way when there is one.
  assign any_match = |way_match;

  assign victim_way = 4'b0001 << victim[operation_pc[5]];

  always_comb begin
    if (any_match) begin
      chosen_way = way_match;
    end else if (any_invalid) begin
      chosen_way = lowest_invalid;
    end else begin
      chosen_way = victim_way;
    end
  end

  assign write_needed = !operation_far && !(operation_drain && any_match);

  // sequence
  logic [3:0] decided_way;
  logic       decided_victim;
  logic       finish;

  assign finish = (state == STATE_DECIDE && !abort && !write_needed) || (state == STATE_WRITE && update_grant);
  assign drain_done = finish && operation_drain;
  assign resolve_pop = finish && !operation_drain;
  assign ev_drain = drain_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      operation_drain <= 1'b0;
    end else if (abort || finish) begin
      state <= STATE_IDLE;
      operation_drain <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (resolve_waiting || drain_take) begin
            state <= STATE_READ;
          end
          operation_drain <= drain_take;
        end
        STATE_READ: begin
          if (update_grant) begin
            state <= STATE_ACCESS;
          end
        end
        STATE_ACCESS: begin
          state <= STATE_CAPTURE;
        end
        STATE_CAPTURE: begin
          state <= STATE_DECIDE;
        end
        default: begin
          state <= STATE_WRITE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_DECIDE) begin
      decided_way <= chosen_way;
      decided_victim <= !any_match && !any_invalid;
    end
  end

  // round-robin victim of each bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim <= '0;
    end else if (state == STATE_WRITE && update_grant && decided_victim) begin
      victim[operation_pc[5]] <= victim[operation_pc[5]] + 2'd1;
    end
  end

  // bank requests
  assign update_request = (state == STATE_READ || state == STATE_WRITE) && !abort;
  assign update_write = state == STATE_WRITE;
  assign update_set = operation_pc[13:5];
  assign update_ways = decided_way;
  assign update_data = {1'b1, operation_type, operation_pc[4:0], operation_pc[29:14], operation_drain, operation_target};

endmodule
