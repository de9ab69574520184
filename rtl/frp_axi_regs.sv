module frp_axi_regs #(
  parameter int REPLAY_ENTRIES = 32
) (
  input  logic              axi_clk,
  input  logic              axi_rst_n,

  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [11:0]       s_axi_awaddr,
  input  logic [2:0]        s_axi_awprot,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  output logic [1:0]        s_axi_bresp,
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  input  logic [11:0]       s_axi_araddr,
  input  logic [2:0]        s_axi_arprot,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,

  output logic              ctrl_capture,
  output logic              ctrl_replay,
  output logic [3:0]        ctrl_epoch,
  output logic              counter_clear,
  input  logic              status_init,
  input  logic              status_sweep,
  input  logic [12:0][31:0] counter_values
);

  localparam logic [9:0] CTRL_WORD          = 10'h000;
  localparam logic [9:0] EPOCH_WORD         = 10'h001;
  localparam logic [9:0] STATUS_WORD        = 10'h002;
  localparam logic [9:0] COUNTER_CLEAR_WORD = 10'h003;
  localparam logic [9:0] INFO_WORD          = 10'h004;
  localparam logic [5:0] COUNTER_PAGE       = 6'h04;

  logic       address_held;
  logic       data_held;
  logic [9:0] held_word;
  logic [3:0] held_data;
  logic       held_strobe;

  logic       address_taken;
  logic       data_taken;
  logic       write_fire;
  logic [9:0] write_word;
  logic [3:0] write_data;
  logic       write_strobe;
  logic       lane0_write;

  logic              write_pending;
  logic              read_pending;
  logic              read_taken;
  logic [15:0][31:0] counter_page;
  logic [31:0]       read_value;
  logic [31:0]       read_data;

  // write channels
  assign s_axi_awready = axi_rst_n && !address_held && !write_pending;
  assign s_axi_wready = axi_rst_n && !data_held && !write_pending;
  assign s_axi_bvalid = axi_rst_n && write_pending;
  assign s_axi_bresp = 2'b00;

  assign address_taken = s_axi_awvalid && s_axi_awready;
  assign data_taken = s_axi_wvalid && s_axi_wready;
  assign write_fire = (address_held || address_taken) && (data_held || data_taken);

  assign write_word = address_held ? held_word : s_axi_awaddr[11:2];
  assign write_data = data_held ? held_data : s_axi_wdata[3:0];
  assign write_strobe = data_held ? held_strobe : s_axi_wstrb[0];
  assign lane0_write = write_fire && write_strobe;

  // Every writable bit sits in byte lane 0, so only that lane's data and strobe are held.
  always_ff @(posedge axi_clk) begin
    if (address_taken) begin
      held_word <= s_axi_awaddr[11:2];
    end
    if (data_taken) begin
      held_data <= s_axi_wdata[3:0];
      held_strobe <= s_axi_wstrb[0];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      address_held <= (address_held || address_taken) && !write_fire;
      data_held <= (data_held || data_taken) && !write_fire;
      write_pending <= write_fire || (write_pending && !s_axi_bready);
    end
  end

  // registers
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      ctrl_capture <= 1'b0;
      ctrl_replay <= 1'b0;
      ctrl_epoch <= 4'd0;
      counter_clear <= 1'b0;
    end else begin
      if (lane0_write && write_word == CTRL_WORD) begin
        ctrl_capture <= write_data[0];
        ctrl_replay <= write_data[1];
      end
      if (lane0_write && write_word == EPOCH_WORD) begin
        ctrl_epoch <= write_data;
      end
      counter_clear <= lane0_write && write_word == COUNTER_CLEAR_WORD && write_data[0];
    end
  end

  // read channel
  assign s_axi_arready = axi_rst_n && !read_pending;
  assign s_axi_rvalid = axi_rst_n && read_pending;
  assign s_axi_rdata = axi_rst_n ? read_data : 32'd0;
  assign s_axi_rresp = 2'b00;
  assign read_taken = s_axi_arvalid && s_axi_arready;
  assign counter_page = {96'd0, counter_values};

  always_comb begin
    read_value = 32'd0;
    case (s_axi_araddr[11:2])
      CTRL_WORD: read_value[1:0] = {ctrl_replay, ctrl_capture};
      EPOCH_WORD: read_value[3:0] = ctrl_epoch;
      STATUS_WORD: read_value[1:0] = {status_sweep, status_init};
      INFO_WORD: read_value[7:0] = 8'(REPLAY_ENTRIES);
      default: begin
        if (s_axi_araddr[11:6] == COUNTER_PAGE) begin
          read_value = counter_page[s_axi_araddr[5:2]];
        end
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      read_pending <= 1'b0;
      read_data <= 32'd0;
    end else begin
      read_pending <= read_taken || (read_pending && !s_axi_rready);
      if (read_taken) begin
        read_data <= read_value;
      end
    end
  end

endmodule
