// Cluster controller on the core clock. It decodes each access from the ring bridge into a
// tile request on the strip, a broadcast write or one of its own registers, and answers when
// a write has been sent or read data has returned. START releases the tiles east to west
// and then the input buffers. STOP holds the input buffers at a block boundary and then
// stops the tiles one column at a time, west to east, waiting for each column to report
// stopped and for the links behind it to drain.
module vtc_controller (
  input  logic        clk,
  input  logic        reset_n,

  // Access from the ring bridge
  input  logic        access_valid,
  input  logic        access_wr,
  input  logic [3:0]  access_target,
  input  logic [5:0]  access_register,
  input  logic [11:0] access_wdata,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_rdata,

  // Strip, column 0
  output logic [11:0] cfg_sel,
  input  logic        return_valid,
  input  logic [31:0] return_data,

  // Tiles, index 6r+c
  output logic [11:0] ctl_run,
  output logic [11:0] ctl_stop,
  input  logic [11:0] tile_stopped,
  input  logic [11:0] tile_swap,
  input  logic [11:0] tile_error,

  // Input buffers
  output logic        buffer_hold,
  input  logic [3:0]  buffer_held
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_RUNNING = 2'd1;
  localparam logic [1:0] STATE_STOPPING = 2'd2;
  localparam logic [1:0] STATE_STOPPED = 2'd3;

  localparam logic [2:0] STEP_NONE = 3'd0;
  localparam logic [2:0] STEP_RELEASE = 3'd1;
  localparam logic [2:0] STEP_UNHOLD = 3'd2;
  localparam logic [2:0] STEP_HOLD = 3'd3;
  localparam logic [2:0] STEP_SETTLE = 3'd4;
  localparam logic [2:0] STEP_DRAIN = 3'd5;
  localparam logic [2:0] STEP_LINK = 3'd6;

  // A column's ctl_stopped reaches us three registers after its tiles, and a beat that the
  // input buffers sent just before they held has not yet shown up in it. We ignore the
  // column's status for this many cycles after raising ctl_stop.
  localparam logic [3:0] SETTLE_LAST = 4'd7;

  logic [1:0]  state;
  logic [2:0]  step;
  logic [2:0]  column;
  logic [3:0]  count;
  logic [11:0] run_mask;
  logic [15:0] swaps [12];
  logic [5:0]  column_stopped;
  logic        current_stopped;
  logic        tile_target;
  logic        broadcast_target;
  logic        control_target;
  logic        tile_read;
  logic        control_write;
  logic        control_read;
  logic        ctrl_write;
  logic        start;
  logic        stop;
  logic [31:0] register_data;

  // Access decode
  assign tile_target = access_target < 4'd12;
  assign broadcast_target = access_target == 4'd12;
  assign control_target = access_target == 4'd13;
  assign tile_read = access_valid && !access_wr && tile_target;
  assign control_write = access_valid && access_wr && control_target;
  assign control_read = access_valid && !access_wr && control_target;
  assign ctrl_write = control_write && access_register == 6'h00;
  assign start = ctrl_write && access_wdata[0] && (state == STATE_IDLE || state == STATE_STOPPED);
  assign stop = ctrl_write && access_wdata[1] && state == STATE_RUNNING && step == STEP_NONE;

  for (genvar t = 0; t < 12; t++) begin : g_select
    assign cfg_sel[t] = access_valid && (broadcast_target ? access_wr : access_target == 4'(t));
  end

  // Answer
  // A START answers when its sequence has finished, so the next access always sees a
  // settled state. A tile read answers when its data returns along the strip.
  assign access_done = (access_valid && !tile_read && !start) || return_valid || step == STEP_UNHOLD;
  assign access_error = access_valid && (access_target > 4'd13 || (broadcast_target && !access_wr));
  assign access_rdata = return_valid ? return_data : control_read ? register_data : 32'd0;

  always_comb begin
    register_data = 32'd0;
    case (access_register)
      6'h01: register_data[11:0] = run_mask;
      6'h02: register_data[15:0] = {tile_stopped, 2'b00, state};
      6'h03: register_data[11:0] = tile_error;
      default: begin
        for (int t = 0; t < 12; t++) begin
          if (access_register == 6'h10 + 6'(t))
            register_data[15:0] = swaps[t];
        end
      end
    endcase
  end

  // RUN_MASK
  always_ff @(posedge clk) begin
    if (!reset_n)
      run_mask <= '0;
    else if (control_write && access_register == 6'h01)
      run_mask <= access_wdata[11:0];
  end

  // Swap counts
  // They clear when START is taken rather than when its sequence ends. No tile swaps while
  // idle or stopped, and a tile released early in the sequence would otherwise lose a swap.
  always_ff @(posedge clk) begin
    for (int t = 0; t < 12; t++) begin
      if (!reset_n || start)
        swaps[t] <= '0;
      else if (tile_swap[t])
        swaps[t] <= swaps[t] + 16'd1;
    end
  end

  // START and STOP sequencing
  // The input buffers hold from reset until the first START, so no beat reaches a tile
  // before it has been configured.
  assign column_stopped = tile_stopped[5:0] & tile_stopped[11:6];

  always_comb begin
    current_stopped = 1'b0;
    for (int c = 0; c < 6; c++) begin
      if (column == 3'(c))
        current_stopped = column_stopped[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      step <= STEP_NONE;
      column <= '0;
      count <= '0;
      buffer_hold <= 1'b1;
    end else begin
      case (step)
        STEP_NONE: begin
          if (start) begin
            state <= STATE_RUNNING;
            step <= STEP_RELEASE;
            column <= 3'd5;
          end else if (stop) begin
            state <= STATE_STOPPING;
            step <= STEP_HOLD;
            column <= 3'd0;
            buffer_hold <= 1'b1;
          end
        end

        STEP_RELEASE: begin
          if (column == 3'd0)
            step <= STEP_UNHOLD;
          else
            column <= column - 3'd1;
        end

        STEP_UNHOLD: begin
          buffer_hold <= 1'b0;
          step <= STEP_NONE;
        end

        STEP_HOLD: begin
          if (&buffer_held) begin
            step <= STEP_LINK;
            count <= '0;
          end
        end

        // The last block may still be on the hop into column 0, whose landing would
        // close empty if the stop came first. Wait 16 cycles for it.
        STEP_LINK: begin
          count <= count + 4'd1;
          if (count == 4'd15) begin
            step <= STEP_SETTLE;
            count <= '0;
          end
        end

        STEP_SETTLE: begin
          if (count != SETTLE_LAST) begin
            count <= count + 4'd1;
          end else if (current_stopped) begin
            step <= STEP_DRAIN;
            count <= '0;
          end
        end

        STEP_DRAIN: begin
          count <= count + 4'd1;
          if (count == 4'd15) begin
            if (column == 3'd5) begin
              state <= STATE_STOPPED;
              step <= STEP_NONE;
            end else begin
              column <= column + 3'd1;
              step <= STEP_SETTLE;
            end
          end
        end

        default: step <= STEP_NONE;
      endcase
    end
  end

  // Run control
  always_ff @(posedge clk) begin
    for (int t = 0; t < 12; t++) begin
      if (!reset_n) begin
        ctl_run[t] <= 1'b0;
        ctl_stop[t] <= 1'b0;
      end else if (step == STEP_RELEASE && column == 3'(t % 6)) begin
        ctl_run[t] <= run_mask[t];
        ctl_stop[t] <= 1'b0;
      end else if (step == STEP_SETTLE && column == 3'(t % 6)) begin
        ctl_stop[t] <= 1'b1;
      end
    end
  end

endmodule
