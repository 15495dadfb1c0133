// ---------------------------------------------------------------------------
// whelk_ahb_slave.sv  AHB-Lite register slave
// ---------------------------------------------------------------------------
module whelk_ahb_slave
  import whelk_pkg::*;
(
  input  logic        clk,
  input  logic        bus_rst_n,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic [2:0]  dense,
  output logic [2:0]  sparse,
  output logic [2:0]  line,
  output logic [7:0]  bank_enable,
  output logic [7:0]  pred_index,
  input  logic        config_load,
  input  logic        config_done,

  input  logic [7:0]  status_bank_idle,
  input  logic [7:0]  status_bank_enabled,
  input  logic        status_link_up,
  input  logic        status_config_valid,
  input  logic [2:0]  status_pred_value,
  input  logic [7:0]  status_pred_index
);

  // Register word index (byte offset / 4)
  localparam logic [2:0] REG_ID       = 3'd0;
  localparam logic [2:0] REG_THRESH   = 3'd1;
  localparam logic [2:0] REG_BANK_EN  = 3'd2;
  localparam logic [2:0] REG_STATUS   = 3'd3;
  localparam logic [2:0] REG_PRED_IDX = 3'd4;
  localparam logic [2:0] REG_PRED_VAL = 3'd5;

  localparam logic [2:0] SIZE_WORD    = 3'b010;

  logic       address_active;
  logic       address_mapped;
  logic       address_read_only;
  logic       address_error;

  logic       phase_valid;
  logic       phase_write;
  logic       phase_error;
  logic [2:0] phase_index;
  logic       error_second;
  logic       select_thresh;
  logic       select_bank_en;
  logic       select_pred_idx;

  logic       error_first;
  logic       write_enable;
  logic       snapshot_stale;
  logic       config_current;
  logic        unused_bits;

  // Values of the next cycle, for the read data register
  logic [2:0]  next_index;
  logic        next_read;
  logic [2:0]  dense_next;
  logic [2:0]  sparse_next;
  logic [2:0]  line_next;
  logic [7:0]  bank_enable_next;
  logic [7:0]  pred_index_next;
  logic        snapshot_stale_next;
  logic        config_current_next;
  logic [31:0] read_word;
  logic [31:0] read_data;

  // ===========================================================================
  // Address phase
  // ===========================================================================

  assign address_active    = ahb_hsel && ahb_htrans[1];
  assign address_mapped    = (ahb_haddr[11:5] == 7'd0)
                          && (ahb_haddr[1:0] == 2'd0)
                          && (ahb_haddr[4:2] <= REG_PRED_VAL);
  assign address_read_only = (ahb_haddr[4:2] == REG_ID)
                          || (ahb_haddr[4:2] == REG_STATUS)
                          || (ahb_haddr[4:2] == REG_PRED_VAL);
  assign address_error     = !address_mapped
                          || (ahb_hsize != SIZE_WORD)
                          || (ahb_hwrite && address_read_only);

  // These flops take hresetn without the synchronizer, because its release is
  // already synchronous to hclk. A transfer started in the first cycle after
  // release is then held in its data phase until rst_n rises.
  always_ff @(posedge clk) begin
    if (!bus_rst_n) begin
      phase_valid <= 1'b0;
      phase_write <= 1'b0;
      phase_error <= 1'b0;
      phase_index <= 3'd0;
    end else if (ahb_hready) begin
      phase_valid <= address_active;
      phase_write <= ahb_hwrite;
      phase_error <= address_error;
      phase_index <= ahb_haddr[4:2];
    end
  end

  // Register write selects, decoded in the address phase
  always_ff @(posedge clk) begin
    if (!bus_rst_n) begin
      select_thresh   <= 1'b0;
      select_bank_en  <= 1'b0;
      select_pred_idx <= 1'b0;
    end else if (ahb_hready) begin
      select_thresh   <= address_active && ahb_hwrite && !address_error && (ahb_haddr[4:2] == REG_THRESH);
      select_bank_en  <= address_active && ahb_hwrite && !address_error && (ahb_haddr[4:2] == REG_BANK_EN);
      select_pred_idx <= address_active && ahb_hwrite && !address_error && (ahb_haddr[4:2] == REG_PRED_IDX);
    end
  end

  // ===========================================================================
  // Data phase
  // ===========================================================================

  assign error_first  = phase_valid && phase_error && !error_second && rst_n;
  assign write_enable = (select_thresh || select_bank_en || select_pred_idx) && rst_n;

  // Two-cycle error response
  always_ff @(posedge clk) begin
    if (!bus_rst_n) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
    end
  end

  assign ahb_hreadyout = !(phase_valid && (!rst_n || error_first));
  assign ahb_hresp     = phase_valid && phase_error && rst_n;

  // ===========================================================================
  // Registers
  // ===========================================================================

  always_comb begin
    dense_next       = dense;
    sparse_next      = sparse;
    line_next        = line;
    bank_enable_next = bank_enable;
    pred_index_next  = pred_index;
    if (!rst_n) begin
      dense_next       = DENSE_RESET;
      sparse_next      = SPARSE_RESET;
      line_next        = LINE_RESET;
      bank_enable_next = 8'hFF;
      pred_index_next  = 8'h00;
    end else begin
      if (select_thresh) begin
        dense_next  = ahb_hwdata[2:0];
        sparse_next = ahb_hwdata[10:8];
        line_next   = ahb_hwdata[18:16];
      end
      if (select_bank_en) begin
        bank_enable_next = ahb_hwdata[7:0];
      end
      if (select_pred_idx) begin
        pred_index_next = ahb_hwdata[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    dense       <= dense_next;
    sparse      <= sparse_next;
    line        <= line_next;
    bank_enable <= bank_enable_next;
    pred_index  <= pred_index_next;
  end

  // Core configuration current
  always_comb begin
    snapshot_stale_next = snapshot_stale;
    config_current_next = config_current;
    if (!rst_n) begin
      snapshot_stale_next = 1'b0;
      config_current_next = 1'b0;
    end else begin
      if (write_enable) begin
        snapshot_stale_next = 1'b1;
      end else if (config_load) begin
        snapshot_stale_next = 1'b0;
      end
      if (write_enable) begin
        config_current_next = 1'b0;
      end else if (config_done) begin
        config_current_next = !snapshot_stale;
      end
    end
  end

  always_ff @(posedge clk) begin
    snapshot_stale <= snapshot_stale_next;
    config_current <= config_current_next;
  end

  // ===========================================================================
  // Read data
  // ===========================================================================

  // Read data is registered for the data phase of the next cycle, from the
  // address and register values that the cycle will hold. So a read right
  // after a write sees the written value. The status word is taken a cycle
  // before the data phase, which only adds a cycle to the crossing.
  assign next_index = ahb_hready ? ahb_haddr[4:2] : phase_index;
  assign next_read  = ahb_hready ? (address_active && !ahb_hwrite && !address_error)
                                 : (phase_valid && !phase_write && !phase_error);

  always_comb begin
    read_word = 32'd0;
    case (next_index)
      REG_ID: begin
        read_word = AHB_ID;
      end
      REG_THRESH: begin
        read_word[2:0]   = dense_next;
        read_word[10:8]  = sparse_next;
        read_word[18:16] = line_next;
      end
      REG_BANK_EN: begin
        read_word[7:0] = bank_enable_next;
      end
      REG_STATUS: begin
        read_word[7:0]  = status_bank_idle;
        read_word[15:8] = status_bank_enabled;
        read_word[16]   = status_link_up;
        read_word[17]   = config_current_next && status_config_valid;
      end
      REG_PRED_IDX: begin
        read_word[7:0] = pred_index_next;
      end
      REG_PRED_VAL: begin
        read_word[2:0]  = status_pred_value;
        read_word[15:8] = status_pred_index;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!bus_rst_n) begin
      read_data <= 32'd0;
    end else if (next_read) begin
      read_data <= read_word;
    end else begin
      read_data <= 32'd0;
    end
  end

  assign ahb_hrdata = read_data;

  // SEQ and NONSEQ are treated alike, unused write bits read as zero
  assign unused_bits = ^{ahb_htrans[0], ahb_hwdata[31:19], ahb_hwdata[15:11]};

endmodule
