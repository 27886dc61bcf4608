module wbs_regfile
  import wbs_pkg::*;
  import wbs_regmap_pkg::*;
(
  input  logic                               apb_clk,
  input  logic                               apb_rst_n,
  input  logic                               apb_psel,
  input  logic                               apb_pwrite,
  input  logic [11:2]                        apb_paddr,
  input  logic [15:0]                        apb_pwdata,
  input  logic [1:0]                         apb_pstrb,
  output logic [31:0]                        apb_prdata,
  output logic                               apb_pready,
  output logic                               apb_pslverr,
  input  logic                               cache_rst_n,
  output logic [CHANNELS-1:0][LATENCY_W-1:0] target,
  output logic [CHANNELS-1:0][7:0]           gain,
  output logic [CHANNELS-1:0][RATE_W-1:0]    floor,
  output logic [CHANNELS-1:0][RATE_W-1:0]    ceil,
  output logic                               config_toggle,
  input  logic                               config_ack,
  input  logic                               config_stale,
  output logic                               snapshot_toggle,
  output logic [1:0]                         snapshot_channel,
  output logic [1:0]                         snapshot_register,
  input  logic                               snapshot_ack,
  input  logic [31:0]                        snapshot_value,
  input  logic                               snapshot_error
);

  logic cache_running;
  logic config_ack_sync;
  logic config_stale_sync;
  logic snapshot_ack_sync;
  logic mapped;
  logic status_register;
  logic [1:0] channel;
  logic [2:0] register_index;
  logic transfer_open;
  logic config_busy;
  logic snapshot_busy;
  logic snapshot_requested;
  logic push_pending;
  logic push_start;
  logic finish;
  logic error;
  logic config_write;
  logic write_access;
  logic snapshot_start;
  logic [31:0] read_data;
  logic [31:0] config_read;

  // crossings from cache_clk
  wbs_sync u_cache_reset_sync (
    .clk (apb_clk),
    .d   (cache_rst_n),
    .q   (cache_running)
  );

  wbs_sync u_config_ack_sync (
    .clk (apb_clk),
    .d   (config_ack),
    .q   (config_ack_sync)
  );

  wbs_sync u_config_stale_sync (
    .clk (apb_clk),
    .d   (config_stale),
    .q   (config_stale_sync)
  );

  wbs_sync u_snapshot_ack_sync (
    .clk (apb_clk),
    .d   (snapshot_ack),
    .q   (snapshot_ack_sync)
  );

  // address decode
  assign mapped = (apb_paddr[11:7] == '0);
  assign channel = apb_paddr[6:5];
  assign register_index = apb_paddr[4:2];
  assign status_register = register_index[2];

  always_comb begin
    case (register_index[1:0])
      REG_TARGET[1:0]: config_read = 32'(target[channel]);
      REG_GAIN[1:0]: config_read = 32'(gain[channel]);
      REG_FLOOR[1:0]: config_read = 32'(floor[channel]);
      default: config_read = 32'(ceil[channel]);
    endcase
  end

  // transfer control
  // The outputs are registered, so a transfer is decided in its setup cycle
  // and completes in its first access cycle unless it has to wait. A write
  // takes effect only at the next edge, which APB4 makes its access edge, and
  // an APB reset between the two phases clears write_access and abandons it.
  assign transfer_open = apb_psel & ~apb_pready;
  assign config_busy = config_toggle ^ config_ack_sync;
  assign snapshot_busy = snapshot_toggle ^ snapshot_ack_sync;

  always_comb begin
    finish = 1'b0;
    error = 1'b0;
    read_data = '0;
    config_write = 1'b0;
    snapshot_start = 1'b0;
    if (transfer_open) begin
      if (!mapped) begin
        finish = 1'b1;
        error = 1'b1;
      end else if (!status_register) begin
        if (!apb_pwrite) begin
          finish = 1'b1;
          read_data = config_read;
        end else if (!config_busy) begin
          finish = 1'b1;
          config_write = 1'b1;
        end
      end else if (apb_pwrite || !cache_running) begin
        finish = 1'b1;
        error = 1'b1;
      end else if (snapshot_requested) begin
        if (!snapshot_busy) begin
          finish = 1'b1;
          error = snapshot_error;
          read_data = snapshot_value;
        end
      end else if (!snapshot_busy) begin
        snapshot_start = 1'b1;
      end
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      write_access <= 1'b0;
    end else begin
      apb_pready <= finish;
      apb_pslverr <= error;
      apb_prdata <= read_data;
      write_access <= config_write;
    end
  end

  // configuration registers
  // A write takes effect at its access edge, together with the toggle of its
  // push. Only an APB reset changes the held values while a push may be
  // crossing, and the cache side samples them within three cache_clk cycles
  // of the toggle, well before the next apb_clk edge.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      target <= {CHANNELS{TARGET_RESET}};
      gain <= {CHANNELS{GAIN_RESET}};
      floor <= {CHANNELS{FLOOR_RESET}};
      ceil <= {CHANNELS{CEIL_RESET}};
    end else if (write_access) begin
      case (register_index[1:0])
        REG_TARGET[1:0]: begin
          if (apb_pstrb[0]) begin
            target[channel][7:0] <= apb_pwdata[7:0];
          end
          if (apb_pstrb[1]) begin
            target[channel][15:8] <= apb_pwdata[15:8];
          end
        end
        REG_GAIN[1:0]: begin
          if (apb_pstrb[0]) begin
            gain[channel] <= apb_pwdata[7:0];
          end
        end
        REG_FLOOR[1:0]: begin
          if (apb_pstrb[0]) begin
            floor[channel] <= apb_pwdata[7:0];
          end
        end
        default: begin
          if (apb_pstrb[0]) begin
            ceil[channel] <= apb_pwdata[7:0];
          end
        end
      endcase
    end
  end

  // push to cache_clk
  // Every push carries all four channels. One is owed after an APB reset, and
  // the cache side asks for one after its own reset through config_stale,
  // which also covers a cache reset too short for cache_running to see. An
  // owed push waits while a write is between its phases, so that the write's
  // own push finds the handshake idle.
  assign push_start = ~config_busy
                    & (write_access | (~config_write & (push_pending | (config_stale_sync & cache_running))));

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      push_pending <= 1'b1;
    end else if (push_start) begin
      push_pending <= 1'b0;
    end
  end

  // The toggles keep their value through an APB reset while the cache side
  // runs, because a change would read as a request there. They are reset only
  // while the cache side is in reset as well, which sets them at power-up.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n && !cache_running) begin
      config_toggle <= 1'b0;
    end else if (apb_rst_n && push_start) begin
      config_toggle <= ~config_toggle;
    end
  end

  // status snapshot request
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n && !cache_running) begin
      snapshot_toggle <= 1'b0;
    end else if (apb_rst_n && snapshot_start) begin
      snapshot_toggle <= ~snapshot_toggle;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      snapshot_requested <= 1'b0;
    end else begin
      if (finish) begin
        snapshot_requested <= 1'b0;
      end else if (snapshot_start) begin
        snapshot_requested <= 1'b1;
      end
    end
  end

  always_ff @(posedge apb_clk) begin
    if (snapshot_start) begin
      snapshot_channel <= channel;
      snapshot_register <= register_index[1:0];
    end
  end

endmodule
