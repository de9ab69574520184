`timescale 1ns/1ps

package frp_tb_pkg;

  // branch types
  localparam logic [2:0] TYPE_NONE     = 3'd0;
  localparam logic [2:0] TYPE_COND     = 3'd1;
  localparam logic [2:0] TYPE_JUMP     = 3'd2;
  localparam logic [2:0] TYPE_CALL     = 3'd3;
  localparam logic [2:0] TYPE_IND_JUMP = 3'd4;
  localparam logic [2:0] TYPE_IND_CALL = 3'd5;
  localparam logic [2:0] TYPE_RETURN   = 3'd6;
  localparam logic [2:0] TYPE_RESERVED = 3'd7;

  // register map
  localparam logic [11:0] REG_CTRL          = 12'h000;
  localparam logic [11:0] REG_EPOCH         = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h00C;
  localparam logic [11:0] REG_INFO          = 12'h010;
  localparam logic [11:0] REG_COUNTER_BASE  = 12'h100;

  localparam int REPLAY_ENTRIES = 32;
  localparam int INIT_ROWS      = 256;

  // counter numbers, in register order
  localparam int CNT_LOOKUPS        = 0;
  localparam int CNT_BTB_HITS       = 1;
  localparam int CNT_REPLAY_HITS    = 2;
  localparam int CNT_REGION_ENTRIES = 3;
  localparam int CNT_FP_WRITES      = 4;
  localparam int CNT_FP_REPLAYS     = 5;
  localparam int CNT_DROPPED        = 6;
  localparam int CNT_RESOLVE_DROPS  = 7;
  localparam int CNT_CONF_INVALS    = 8;
  localparam int CNT_SNOOP_INVALS   = 9;
  localparam int CNT_DRAINS         = 10;
  localparam int CNT_RESOLVES       = 11;
  localparam int CNT_RETIRE_STALLS  = 12;
  localparam int COUNTERS           = 13;

  typedef struct packed {
    logic [47:0] pc;
    logic [47:0] target;
    logic [2:0]  btype;
    logic        mispredict;
    logic        replayed;
  } record_t;

  typedef struct packed {
    logic        hit;
    logic [4:0]  offset;
    logic [2:0]  btype;
    logic [47:0] target;
    logic        replayed;
  } prediction_t;

  typedef struct packed {
    logic        used;
    logic [11:0] offset;
    logic [2:0]  btype;
    logic        form;
    logic [15:0] field;
  } slot_t;

  typedef struct packed {
    logic           valid;
    logic [1:0]     confidence;
    logic [3:0]     epoch;
    logic [26:0]    tag;
    slot_t [7:0]    slots;
  } footprint_t;

  function automatic string counter_name(int number);
    case (number)
      CNT_LOOKUPS:        return "LOOKUPS";
      CNT_BTB_HITS:       return "BTB_HITS";
      CNT_REPLAY_HITS:    return "REPLAY_HITS";
      CNT_REGION_ENTRIES: return "REGION_ENTRIES";
      CNT_FP_WRITES:      return "FP_WRITES";
      CNT_FP_REPLAYS:     return "FP_REPLAYS";
      CNT_DROPPED:        return "DROPPED";
      CNT_RESOLVE_DROPS:  return "RESOLVE_DROPS";
      CNT_CONF_INVALS:    return "CONF_INVALS";
      CNT_SNOOP_INVALS:   return "SNOOP_INVALS";
      CNT_DRAINS:         return "DRAINS";
      CNT_RESOLVES:       return "RESOLVES";
      CNT_RETIRE_STALLS:  return "RETIRE_STALLS";
      default:            return "unknown";
    endcase
  endfunction

  // address fields
  function automatic logic [35:0] region_of(logic [47:0] address);
    return address[47:12];
  endfunction

  function automatic logic [8:0] index_of(logic [47:0] address);
    return address[20:12];
  endfunction

  function automatic logic [47:0] address_in(logic [35:0] region, logic [11:0] offset);
    return {region, offset};
  endfunction

  // target forms
  function automatic bit fits_relative(logic [47:0] pc, logic [47:0] target);
    return pc[47:12] == target[47:12];
  endfunction

  function automatic bit fits_delta(logic [47:0] pc, logic [47:0] target);
    longint delta;
    delta = longint'({16'h0, target}) - longint'({16'h0, pc});
    return delta >= -32768 && delta <= 32767;
  endfunction

  function automatic bit fits_footprint(logic [47:0] pc, logic [47:0] target);
    return fits_relative(pc, target) || fits_delta(pc, target);
  endfunction

  function automatic bit fits_btb(logic [47:0] pc, logic [47:0] target);
    return pc[47:38] == target[47:38];
  endfunction

  function automatic bit is_branch(logic [2:0] btype);
    return btype != TYPE_NONE && btype != TYPE_RESERVED;
  endfunction

  function automatic slot_t encode_slot(logic [47:0] pc, logic [47:0] target, logic [2:0] btype);
    slot_t slot;
    slot.used = 1'b1;
    slot.offset = pc[11:0];
    slot.btype = btype;
    if (fits_relative(pc, target)) begin
      slot.form = 1'b0;
      slot.field = {4'h0, target[11:0]};
    end else begin
      slot.form = 1'b1;
      slot.field = 16'(target - pc);
    end
    return slot;
  endfunction

  function automatic logic [47:0] decode_target(logic [35:0] region, slot_t slot);
    logic [47:0] pc;
    pc = {region, slot.offset};
    if (!slot.form)
      return {region, slot.field[11:0]};
    return pc + {{32{slot.field[15]}}, slot.field};
  endfunction

  // xorshift, so that a run repeats whatever seeds the simulator's own generator
  function automatic logic [63:0] xorshift(logic [63:0] state);
    logic [63:0] next;
    next = state;
    next ^= next << 13;
    next ^= next >> 7;
    next ^= next << 17;
    return next;
  endfunction

endpackage
