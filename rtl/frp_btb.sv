module frp_btb (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  lookup_read,
  input  logic [8:0]            lookup_set,

  input  logic                  update_request,
  input  logic                  update_write,
  input  logic [8:0]            update_set,
  input  logic [3:0]            update_ways,
  input  logic [63:0]           update_data,
  output logic                  update_grant,

  output logic [1:0][3:0][63:0] way_data,
  output logic                  init_busy
);

  // init sweep
  logic [7:0] init_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_row <= '0;
    end else if (init_busy) begin
      init_busy <= init_row != 8'd255;
      init_row <= init_row + 8'd1;
    end
  end

  // bank arbitration
  logic [1:0] lookup_here;
  logic [1:0] update_here;

  assign update_grant = update_request && !init_busy && !(lookup_read && lookup_set[0] == update_set[0]);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      lookup_here[b] = lookup_read && lookup_set[0] == 1'(b);
      update_here[b] = update_grant && update_set[0] == 1'(b);
    end
  end

  // port registers
  // The four macros of a bank are driven straight from one register set. Hold delay for the fast corner
  // is then added once, ahead of the branch.
  logic [1:0][3:0]  port_enable;
  logic [1:0]       port_write;
  logic [1:0][7:0]  port_row;
  logic [1:0][63:0] port_data;
  logic [1:0]       port_read;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        port_enable[b] <= '0;
        port_read[b] <= 1'b0;
      end else begin
        if (init_busy || lookup_here[b] || (update_here[b] && !update_write)) begin
          port_enable[b] <= 4'b1111;
        end else if (update_here[b]) begin
          port_enable[b] <= update_ways;
        end else begin
          port_enable[b] <= '0;
        end
        port_read[b] <= |port_enable[b] && !port_write[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (init_busy) begin
        port_write[b] <= 1'b1;
        port_row[b] <= init_row;
        port_data[b] <= '0;
      end else if (lookup_here[b]) begin
        port_write[b] <= 1'b0;
        port_row[b] <= lookup_set[8:1];
      end else if (update_here[b]) begin
        port_write[b] <= update_write;
        port_row[b] <= update_set[8:1];
        port_data[b] <= update_data;
      end
    end
  end

  // way macros and read capture
  logic [1:0][3:0][63:0] read_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar w = 0; w < 4; w++) begin : g_way
      frp_sram_256x64 u_way (
        .clk   (clk),
        .ce    (port_enable[b][w]),
        .we    (port_write[b]),
        .addr  (port_row[b]),
        .wdata (port_data[b]),
        .rdata (read_data[b][w])
      );
    end

    always_ff @(posedge clk) begin
      if (port_read[b]) begin
        way_data[b] <= read_data[b];
      end
    end
  end

endmodule
