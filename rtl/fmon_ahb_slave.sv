module fmon_ahb_slave (
  input  logic        hclk,
  input  logic        fabric_reset,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  output logic [15:0] control,
  output logic [6:0]  age_timeout,
  output logic [15:0] sweep_interval,
  output logic [5:0]  epoch_shift,
  output logic        config_write,
  input  logic        config_busy,
  input  logic        core_in_reset,

  output logic        snapshot_request,
  output logic [7:0]  snapshot_index,
  input  logic        snapshot_idle,
  input  logic        snapshot_good,
  input  logic [63:0] snapshot_data
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_CHANNEL,
    WAIT_ACKNOWLEDGE,
    RESULT,
    ERROR_END
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic        access_q;
  logic [11:2] address_q;
  logic        write_q;
  logic        size_ok_q;
  logic        recent1_q;
  logic        recent2_q;
  logic        capture;
  logic        stall;
  logic        hold;
  logic        ready;
  logic        error;
  logic        write_enable;
  logic        load_snapshot;
  logic        result_good_q;
  logic        result_ok;
  logic [1:0]  counter_bank;
  logic [2:0]  counter_slice;
  logic [3:0]  counter_index;
  logic        counter_hit;
  logic        timestamp_hit;
  logic        high_word;
  logic        record_hit;
  logic        counter_record_q;
  logic [6:0]  counter_record_index_q;
  logic        timestamp_record_q;
  logic [31:0] low_word_q;
  logic [7:0]  counter_high_q;
  logic [31:0] timestamp_high_q;
  logic [31:0] read_word;

  // address phase
  // The capture runs through the fabric reset, so a transfer that starts just after hresetn rises
  // waits for the reset to end instead of being lost. In reset a capture is held for two cycles
  // at most (the longest reset tail after hresetn rises), which also clears an unknown capture at
  // power-up while masters drive IDLE.
  assign stall = access_q && !ready;

  assign capture = hsel && htrans[1] && hready && !stall;

  assign hold = stall && (!fabric_reset || recent1_q || recent2_q);

  always_ff @(posedge hclk) begin
    access_q <= capture || hold;
    recent1_q <= capture;
    recent2_q <= recent1_q;
  end

  always_ff @(posedge hclk) begin
    if (capture) begin
      address_q <= haddr[11:2];
      write_q <= hwrite;
      size_ok_q <= hsize == 3'd2;
    end
  end

  // address decode
  assign counter_bank = address_q[9:8] - 2'd1;

  assign counter_slice = {counter_bank, address_q[7]};

  assign counter_index = address_q[6:3];

  assign counter_hit = !address_q[11] && address_q[10:8] != 3'd0 && address_q[10:8] <= 3'd4 && counter_index <= 4'd12;

  assign timestamp_hit = address_q[11:3] == 9'h003;

  assign high_word = address_q[2];

  assign snapshot_index = timestamp_hit ? 8'h80 : {1'b0, counter_slice, counter_index};

  assign record_hit = high_word && (timestamp_hit ? timestamp_record_q : counter_record_q && counter_record_index_q == {counter_slice, counter_index});

  // data phase
  always_comb begin
    ready = 1'b1;
    error = 1'b0;
    state_next = state_q;
    write_enable = 1'b0;
    snapshot_request = 1'b0;
    load_snapshot = 1'b0;
    result_ok = 1'b0;
    if (access_q) begin
      ready = 1'b0;
      if (!fabric_reset) begin
        case (state_q)
          IDLE: begin
            if (!size_ok_q) begin
              error = 1'b1;
              state_next = ERROR_END;
            end else if (write_q) begin
              ready = 1'b1;
              write_enable = 1'b1;
            end else if (!counter_hit && !timestamp_hit) begin
              ready = 1'b1;
            end else if (core_in_reset) begin
              error = 1'b1;
              state_next = ERROR_END;
            end else if (record_hit) begin
              ready = 1'b1;
            end else if (snapshot_idle) begin
              snapshot_request = 1'b1;
              state_next = WAIT_ACKNOWLEDGE;
            end else begin
              state_next = WAIT_CHANNEL;
            end
          end
          WAIT_CHANNEL: begin
            if (core_in_reset) begin
              error = 1'b1;
              state_next = ERROR_END;
            end else if (snapshot_idle) begin
              snapshot_request = 1'b1;
              state_next = WAIT_ACKNOWLEDGE;
            end
          end
          WAIT_ACKNOWLEDGE: begin
            if (core_in_reset) begin
              error = 1'b1;
              state_next = ERROR_END;
            end else if (snapshot_idle) begin
              load_snapshot = 1'b1;
              state_next = RESULT;
            end
          end
          RESULT: begin
            if (result_good_q && !core_in_reset) begin
              ready = 1'b1;
              result_ok = 1'b1;
              state_next = IDLE;
            end else begin
              error = 1'b1;
              state_next = ERROR_END;
            end
          end
          default: begin
            ready = 1'b1;
            error = 1'b1;
            state_next = IDLE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  assign hreadyout = ready;

  assign hresp = error;

  // register file
  assign config_write = write_enable && address_q[11:2] >= 10'd1 && address_q[11:2] <= 10'd4;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      control <= '0;
      age_timeout <= 7'd64;
      sweep_interval <= 16'd64;
      epoch_shift <= 6'd16;
    end else if (write_enable) begin
      case (address_q[11:2])
        10'd1: control <= hwdata[15:0];
        10'd2: age_timeout <= hwdata[6:0];
        10'd3: sweep_interval <= hwdata[15:0];
        10'd4: epoch_shift <= hwdata[5:0];
        default: ;
      endcase
    end
  end

  // snapshot results
  // The data and good flag are held in the core domain once the acknowledge has returned, so
  // they are sampled here under snapshot_idle and judged one cycle later.
  always_ff @(posedge hclk) begin
    if (fabric_reset || core_in_reset) begin
      counter_record_q <= 1'b0;
      timestamp_record_q <= 1'b0;
    end else if (load_snapshot) begin
      if (timestamp_hit) begin
        timestamp_record_q <= 1'b0;
      end else begin
        counter_record_q <= 1'b0;
      end
    end else if (result_ok) begin
      if (timestamp_hit) begin
        timestamp_record_q <= 1'b1;
      end else begin
        counter_record_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (load_snapshot) begin
      result_good_q <= snapshot_good;
      low_word_q <= snapshot_data[31:0];
      if (timestamp_hit) begin
        timestamp_high_q <= snapshot_data[63:32];
      end else begin
        counter_high_q <= snapshot_data[39:32];
        counter_record_index_q <= {counter_slice, counter_index};
      end
    end
  end

  // read data
  always_comb begin
    read_word = '0;
    if (counter_hit) begin
      read_word = high_word ? {24'd0, counter_high_q} : low_word_q;
    end else if (timestamp_hit) begin
      read_word = high_word ? timestamp_high_q : low_word_q;
    end else begin
      case (address_q[11:2])
        10'd0: read_word = 32'h464D_4F4E;
        10'd1: read_word = {16'd0, control};
        10'd2: read_word = {25'd0, age_timeout};
        10'd3: read_word = {16'd0, sweep_interval};
        10'd4: read_word = {26'd0, epoch_shift};
        10'd5: read_word = {30'd0, config_busy, core_in_reset};
        default: read_word = '0;
      endcase
    end
  end

  // read data only in the cycle that completes a read with OKAY
  assign hrdata = (access_q && !write_q && ready && !error) ? read_word : 32'd0;

endmodule
