module frp_retire_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        retire_valid,
  input  logic [47:0] retire_pc,
  input  logic [47:0] retire_target,
  input  logic [2:0]  retire_type,
  input  logic        retire_mispredict,
  input  logic        retire_replayed,
  output logic        retire_ready,

  output logic        head_valid,
  output logic [47:0] head_pc,
  output logic [47:0] head_target,
  output logic [2:0]  head_type,
  output logic        head_mispredict,
  output logic        head_replayed,
  input  logic        head_pop,

  output logic [6:0]  accepted_next,
  output logic [6:0]  consumed_count,
  output logic        ev_retire_stall
);

  // occupancy
  logic       space;
  logic       push;
  logic [6:0] accepted_count;
  logic [6:0] consumed_next;
  logic [6:0] held;

  assign retire_ready = space && rst_n;
  assign push = retire_valid && retire_ready;
  assign accepted_next = accepted_count + {6'd0, push};
  assign consumed_next = consumed_count + {6'd0, head_pop};
  assign held = accepted_count - consumed_count;

  // Ready is worked out from compares of the held count, so the late push and pop only pick the result.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_count <= '0;
      consumed_count <= '0;
      space <= 1'b1;
      ev_retire_stall <= 1'b0;
    end else begin
      accepted_count <= accepted_next;
      consumed_count <= consumed_next;
      space <= !(held == 7'd63 && push && !head_pop) && !(held == 7'd64 && !head_pop);
      ev_retire_stall <= retire_valid && !space;
    end
  end

  // write port, record n at row n + 1 so that the accepted count is the write address
  logic         write_enable;
  logic [100:0] write_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      write_record <= {retire_replayed, retire_mispredict, retire_type, retire_target, retire_pc};
    end
  end

  // read port, up to four records prefetched or in flight
  logic       read_enable;
  logic       read_return;
  logic [5:0] read_addr;
  logic [2:0] credits;
  logic       issue;

  assign issue = held != {4'd0, credits} && credits != 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_return <= 1'b0;
      read_addr <= '0;
      credits <= '0;
    end else begin
      read_enable <= issue;
      read_return <= read_enable;
      read_addr <= read_addr + {5'd0, issue};
      credits <= credits + {2'd0, issue} - {2'd0, head_pop};
    end
  end

  logic [1:0][63:0] read_data;

  frp_sram_64x64_1r1w u_low (
    .clk   (clk),
    .re    (read_enable),
    .raddr (read_addr),
    .rdata (read_data[0]),
    .we    (write_enable),
    .waddr (accepted_count[5:0]),
    .wdata (write_record[63:0])
  );

  frp_sram_64x64_1r1w u_high (
    .clk   (clk),
    .re    (read_enable),
    .raddr (read_addr),
    .rdata (read_data[1]),
    .we    (write_enable),
    .waddr (accepted_count[5:0]),
    .wdata ({27'd0, write_record[100:64]})
  );

  logic [26:0] unused_read_bits;

  assign unused_read_bits = read_data[1][63:37];

  // head buffer, entry 0 is the head
  logic [3:0][100:0] buffer;
  logic [2:0]        filled;
  logic [2:0]        arrival_slot;

  assign arrival_slot = filled - {2'd0, head_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      filled <= arrival_slot + {2'd0, read_return};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (read_return && arrival_slot == 3'(k)) begin
        buffer[k] <= {read_data[1][36:0], read_data[0]};
      end else if (head_pop && 3'(k + 1) < filled) begin
        buffer[k] <= buffer[k + 1];
      end
    end
    if (read_return && arrival_slot == 3'd3) begin
      buffer[3] <= {read_data[1][36:0], read_data[0]};
    end
  end

  assign head_valid = filled != 3'd0;
  assign {head_replayed, head_mispredict, head_type, head_target, head_pc} = buffer[0];

endmodule
