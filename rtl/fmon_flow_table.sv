module fmon_flow_table
  import fmon_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        table_enable,

  input  logic        lookup_valid,
  input  logic [6:0]  lookup_set,
  input  logic [22:0] lookup_tag,
  input  logic [31:0] lookup_seq,
  input  logic [31:0] lookup_next,
  input  logic        lookup_syn,
  input  logic        lookup_fin,
  input  logic        lookup_rst,

  input  logic        sweep_valid,
  input  logic [6:0]  sweep_set,
  input  logic [7:0]  epoch,
  input  logic [6:0]  age_timeout,

  output logic        result_valid,
  output logic        result_in_order,
  output logic        result_syn,
  output logic        result_evict,
  output logic        result_closed,
  output logic        result_behind,
  output logic        result_ahead,
  output logic        result_untracked,
  output logic [3:0]  expired_count,
  output logic        clearing
);

  // table clear
  logic                 enable_q;
  logic                 clear_start;
  logic                 clear_q;
  logic [SET_WIDTH-1:0] clear_set_q;

  // slot arbitration
  logic                 sweep_pending_q;
  logic [SET_WIDTH-1:0] sweep_pending_set_q;
  logic                 sweep_request;
  logic [SET_WIDTH-1:0] sweep_address;
  logic                 lookup_slot;
  logic                 sweep_slot;
  logic                 read_enable;
  logic [SET_WIDTH-1:0] read_address;

  // compare stage
  logic                 slot_lookup_q;
  logic                 slot_sweep_q;
  logic                 slot_blocked_q;
  logic [SET_WIDTH-1:0] slot_set_q;
  logic [TAG_WIDTH-1:0] slot_tag_q;
  logic [SEQ_WIDTH-1:0] slot_seq_q;
  logic [SEQ_WIDTH-1:0] slot_next_q;
  logic                 slot_syn_q;
  logic                 slot_close_q;
  logic [AGE_WIDTH-1:0] slot_epoch_q;
  logic [AGE_WIDTH-1:0] expire_q;

  // write-back, also the first bypass entry
  logic [SET_WIDTH-1:0] write_set_q;
  logic [WAYS-1:0]      write_enable_q;
  logic [63:0]          write_data_q;

  // write at the read edge, the second bypass entry
  logic [SET_WIDTH-1:0] prior_set_q;
  logic [WAYS-1:0]      prior_enable_q;
  logic [63:0]          prior_data_q;

  logic [WAYS-1:0][63:0] read_data;

  // per-entry compare results
  logic [WAYS-1:0]      stored_valid;
  logic [WAYS-1:0]      stored_hit;
  logic [WAYS-1:0]      stored_equal;
  logic [WAYS-1:0]      stored_behind;
  logic [WAYS-1:0]      stored_expired;
  logic                 latest_valid;
  logic                 latest_hit;
  logic                 latest_equal;
  logic                 latest_behind;
  logic                 latest_expired;
  logic                 prior_valid;
  logic                 prior_hit;
  logic                 prior_equal;
  logic                 prior_behind;
  logic                 prior_expired;

  // bypass selection
  logic                 latest_match;
  logic                 prior_match;
  logic [WAYS-1:0]      latest_select;
  logic [WAYS-1:0]      prior_select;
  logic [WAYS-1:0]      stored_select;
  logic [WAYS-1:0]      bypass;
  logic [AGE_WIDTH-1:0] bypass_age;
  logic [WAYS-1:0][AGE_WIDTH-1:0] stored_age;

  // per-way results after the bypass
  logic [WAYS-1:0]      way_valid;
  logic [WAYS-1:0]      way_hit;
  logic [WAYS-1:0]      way_equal;
  logic [WAYS-1:0]      way_behind;
  logic [WAYS-1:0]      way_expired;
  logic [WAYS-1:0]      way_oldest;
  logic [WAYS-1:0]      way_free_first;
  logic [WAYS-1:0]      way_victim;
  logic [WAYS-1:0]      way_in_order;
  logic [WAYS-1:0]      way_ahead;
  logic [WAYS-1:0]      way_late;
  logic [WAYS-1:0]      valid_below;
  logic                 valid_run;

  logic                 hit_any;
  logic                 table_full;
  logic                 allocate;
  logic                 advance;
  logic [WAYS-1:0]      write_enable_next;
  logic [SET_WIDTH-1:0] write_set_next;
  logic [63:0]          write_data_next;
  logic                 sweep_write_q;
  logic [3:0]           expired_total;

  // table clear
  // enable_q resets high, so an enable that is already set when reset ends
  // does not restart the clear that reset has begun.
  assign clear_start = table_enable & ~enable_q;

  assign clearing = clear_q | clear_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b1;
      clear_q <= 1'b1;
      clear_set_q <= '0;
    end else begin
      enable_q <= table_enable;
      if (clear_start) begin
        clear_q <= 1'b1;
        clear_set_q <= '0;
      end else if (clear_q) begin
        clear_q <= clear_set_q != SET_WIDTH'(SETS - 1);
        clear_set_q <= clear_set_q + 1'b1;
      end
    end
  end

  // slot arbitration, lookup first
  assign sweep_request = sweep_valid | sweep_pending_q;

  assign sweep_address = sweep_pending_q ? sweep_pending_set_q : sweep_set;

  assign lookup_slot = lookup_valid & ~clearing;

  assign sweep_slot = sweep_request & ~lookup_valid & ~clearing;

  assign read_enable = lookup_slot | sweep_slot;

  assign read_address = lookup_valid ? lookup_set : sweep_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_pending_q <= 1'b0;
    end else begin
      sweep_pending_q <= sweep_request & lookup_valid & ~clearing;
    end
  end

  always_ff @(posedge clk) begin
    sweep_pending_set_q <= sweep_address;
  end

  // compare stage registers
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_lookup_q <= 1'b0;
      slot_sweep_q <= 1'b0;
      slot_blocked_q <= 1'b0;
      slot_syn_q <= 1'b0;
      slot_close_q <= 1'b0;
    end else begin
      slot_lookup_q <= lookup_slot;
      slot_sweep_q <= sweep_slot;
      slot_blocked_q <= lookup_valid & clearing;
      slot_syn_q <= lookup_syn;
      slot_close_q <= lookup_fin | lookup_rst;
    end
  end

  // expire is formed here to keep its carry chain out of the compare cycle
  always_ff @(posedge clk) begin
    slot_set_q <= read_address;
    slot_tag_q <= lookup_tag;
    slot_seq_q <= lookup_seq;
    slot_next_q <= lookup_next;
    slot_epoch_q <= epoch;
    expire_q <= epoch - {1'b0, age_timeout};
  end

  // ways
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    fmon_way_ram u_ram (
      .clk(clk),
      .read_enable(read_enable),
      .read_addr(read_address),
      .read_data(read_data[w]),
      .write_enable(write_enable_q[w]),
      .write_addr(write_set_q),
      .write_data(write_data_q)
    );

    fmon_flow_compare u_compare (
      .entry(read_data[w]),
      .tag(slot_tag_q),
      .seq(slot_seq_q),
      .expire(expire_q),
      .valid(stored_valid[w]),
      .hit(stored_hit[w]),
      .seq_equal(stored_equal[w]),
      .seq_behind(stored_behind[w]),
      .expired(stored_expired[w])
    );

    assign stored_age[w] = read_data[w][39:32];
  end

  // bypass entries, compared in parallel with the ways
  fmon_flow_compare u_latest_compare (
    .entry(write_data_q),
    .tag(slot_tag_q),
    .seq(slot_seq_q),
    .expire(expire_q),
    .valid(latest_valid),
    .hit(latest_hit),
    .seq_equal(latest_equal),
    .seq_behind(latest_behind),
    .expired(latest_expired)
  );

  fmon_flow_compare u_prior_compare (
    .entry(prior_data_q),
    .tag(slot_tag_q),
    .seq(slot_seq_q),
    .expire(expire_q),
    .valid(prior_valid),
    .hit(prior_hit),
    .seq_equal(prior_equal),
    .seq_behind(prior_behind),
    .expired(prior_expired)
  );

  // bypass select per way, the newer write first
  assign latest_match = write_set_q == slot_set_q;

  assign prior_match = prior_set_q == slot_set_q;

  assign latest_select = write_enable_q & {WAYS{latest_match}};

  assign prior_select = prior_enable_q & {WAYS{prior_match}} & ~latest_select;

  assign stored_select = ~(latest_select | prior_select);

  assign bypass = latest_select | prior_select;

  // Lookups are two slots apart, so the write just before a lookup only
  // frees ways and a valid way in flight always comes from the older write.
  assign bypass_age = prior_data_q[39:32];

  // results selected per way
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_valid[w] = (stored_select[w] & stored_valid[w]) | (latest_select[w] & latest_valid) | (prior_select[w] & prior_valid);
      way_hit[w] = (stored_select[w] & stored_hit[w]) | (latest_select[w] & latest_hit) | (prior_select[w] & prior_hit);
      way_equal[w] = (stored_select[w] & stored_equal[w]) | (latest_select[w] & latest_equal) | (prior_select[w] & prior_equal);
      way_behind[w] = (stored_select[w] & stored_behind[w]) | (latest_select[w] & latest_behind) | (prior_select[w] & prior_behind);
      way_expired[w] = (stored_select[w] & stored_expired[w]) | (latest_select[w] & latest_expired) | (prior_select[w] & prior_expired);
    end
  end

  fmon_flow_oldest #(
    .WAYS(WAYS)
  ) u_oldest (
    .age(stored_age),
    .bypass(bypass),
    .bypass_age(bypass_age),
    .oldest(way_oldest)
  );

  // victim: hit way, else lowest invalid way, else oldest way
  always_comb begin
    valid_run = 1'b1;
    for (int w = 0; w < WAYS; w++) begin
      valid_below[w] = valid_run;
      valid_run = valid_run & way_valid[w];
    end
  end

  assign way_free_first = ~way_valid & valid_below;

  assign hit_any = |way_hit;

  assign table_full = &way_valid;

  assign way_victim = way_hit | ({WAYS{~hit_any}} & way_free_first) | ({WAYS{~hit_any & table_full}} & way_oldest);

  // sequence outcome per way
  assign way_in_order = way_hit & way_equal;

  assign way_late = way_hit & ~way_equal & way_behind;

  assign way_ahead = way_hit & ~way_equal & ~way_behind;

  // write-back
  assign allocate = slot_lookup_q & slot_syn_q;

  assign advance = slot_lookup_q & ~slot_syn_q;

  always_comb begin
    if (clear_q) begin
      write_enable_next = '1;
      write_set_next = clear_set_q;
      write_data_next = '0;
    end else begin
      write_enable_next = ({WAYS{allocate}} & way_victim) | ({WAYS{advance}} & way_in_order) | ({WAYS{slot_sweep_q}} & way_expired);
      write_set_next = slot_set_q;
      write_data_next = '0;
      if (slot_lookup_q) begin
        write_data_next = {slot_syn_q | ~slot_close_q, slot_tag_q, slot_epoch_q, slot_next_q};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable_q <= '0;
      prior_enable_q <= '0;
    end else begin
      write_enable_q <= write_enable_next;
      prior_enable_q <= write_enable_q;
    end
  end

  always_ff @(posedge clk) begin
    write_set_q <= write_set_next;
    write_data_q <= write_data_next;
    prior_set_q <= write_set_q;
    prior_data_q <= write_data_q;
  end

  // ways freed by a sweep, counted from the write-back to keep the adder out of the compare cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_write_q <= 1'b0;
    end else begin
      sweep_write_q <= slot_sweep_q & ~clear_q;
    end
  end

  always_comb begin
    expired_total = '0;
    for (int w = 0; w < WAYS; w++) begin
      expired_total = expired_total + 4'(write_enable_q[w]);
    end
  end

  assign expired_count = sweep_write_q ? expired_total : 4'd0;

  // result registers
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_in_order <= 1'b0;
      result_syn <= 1'b0;
      result_evict <= 1'b0;
      result_closed <= 1'b0;
      result_behind <= 1'b0;
      result_ahead <= 1'b0;
      result_untracked <= 1'b0;
    end else begin
      result_valid <= slot_lookup_q | slot_blocked_q;
      result_in_order <= advance & (|way_in_order);
      result_syn <= allocate;
      result_evict <= allocate & ~hit_any & table_full;
      result_closed <= advance & slot_close_q & (|way_in_order);
      result_behind <= advance & (|way_late);
      result_ahead <= advance & (|way_ahead);
      result_untracked <= slot_blocked_q | (advance & ~hit_any);
    end
  end

  // checks, from the first reset on
  // Before the first reset every register holds what it powered up with, so the checks are armed by the
  // first clock edge that sees reset. The flag drives only the checks, so synthesis removes it.
  logic checks_armed = 1'b0;
  always @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
    if (!reset && checks_armed) begin
      assert (!(lookup_valid && (slot_lookup_q || slot_blocked_q)));
      assert (!(sweep_valid && sweep_pending_q));
      assert (!slot_lookup_q || ((way_hit & (way_hit - 1'b1)) == '0));
    end
  end

endmodule
