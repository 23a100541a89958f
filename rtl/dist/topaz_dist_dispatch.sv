// Head flits, lane dispatch and slice credits of the distributor.
module topaz_dist_dispatch
  import topaz_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        head_valid,
  input  logic [15:0] head_slice,      // slice per lane, 2 bits each
  input  logic [7:0]  head_live,       // non-empty lanes
  output logic        head_take,
  input  logic [7:0]  credit_return,   // registered sl_credit
  output logic [63:0] port_select,     // lane one-hot, 8 bits per port
  output logic [7:0]  lane_slot,       // data slot that drives each lane
  output logic [1:0]  slot_write,      // load a data slot with the flit taken last cycle
  output logic [1:0]  window_level     // flits held in the head stage
);

  localparam logic [4:0] CREDIT_RESET = 5'(INPUT_DEPTH);

  logic [3:0][7:0]  older;             // pending lanes per slice, older head flit
  logic [3:0][7:0]  younger;           // pending lanes per slice, younger head flit
  logic             swap;              // data slot of the older flit
  logic [3:0][4:0]  credit;
  logic [3:0]       credit_one;        // credit is at least one
  logic [3:0]       credit_two;        // credit is at least two
  logic [63:0]      port_select_q;
  logic [7:0]       lane_slot_q;
  logic [1:0]       slot_write_q;

  logic [7:0]       older_busy;
  logic [3:0][7:0]  older_grant;
  logic [3:0][7:0]  younger_grant;
  logic [3:0][7:0]  first_lane;
  logic [3:0][7:0]  second_lane;
  logic [3:0][1:0]  sent;
  logic [3:0]       slice_keep_older;
  logic [3:0]       slice_keep_younger;
  logic [3:0][4:0]  credit_plus;
  logic [3:0][4:0]  credit_less_one;
  logic [3:0][4:0]  credit_less_two;
  logic [3:0][7:0]  older_left;
  logic [3:0][7:0]  younger_left;
  logic [3:0][7:0]  incoming;
  logic             keep_older;
  logic             keep_younger;
  logic [3:0][7:0]  older_next;
  logic [3:0][7:0]  younger_next;
  logic [63:0]      port_select_next;
  logic [7:0]       lane_slot_next;
  logic             target_slot;

  // LANE PICK
  always_comb begin
    older_busy = '0;
    for (int slice = 0; slice < 4; slice++) begin
      older_busy = older_busy | older[slice];
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_pick
    topaz_dist_pick u_pick (
      .older         (older[slice]),
      .younger       (younger[slice]),
      .older_busy    (older_busy),
      .credit_one    (credit_one[slice]),
      .credit_two    (credit_two[slice]),
      .older_grant   (older_grant[slice]),
      .younger_grant (younger_grant[slice]),
      .first_lane    (first_lane[slice]),
      .second_lane   (second_lane[slice]),
      .sent          (sent[slice]),
      .keep_older    (slice_keep_older[slice]),
      .keep_younger  (slice_keep_younger[slice])
    );
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      older_left[slice]   = older[slice] & ~older_grant[slice];
      younger_left[slice] = younger[slice] & ~younger_grant[slice];
    end
  end

  assign keep_older   = |slice_keep_older;
  assign keep_younger = |slice_keep_younger;

  // HEAD LOAD
  // A free position takes the next flit. When the older flit finishes first,
  // the younger one moves up and the new flit becomes the younger.
  for (genvar slice = 0; slice < 4; slice++) begin : g_incoming
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      assign incoming[slice][lane] = head_live[lane] && (head_slice[2*lane +: 2] == 2'(slice));
    end
  end

  assign head_take = head_valid & ~(keep_older & keep_younger);

  always_comb begin
    older_next   = older_left;
    younger_next = younger_left;
    if (!keep_older) begin
      older_next   = younger_left;
      younger_next = '0;
      if (head_take && !keep_younger) begin
        older_next = incoming;
      end
      if (head_take && keep_younger) begin
        younger_next = incoming;
      end
    end else if (head_take) begin
      younger_next = incoming;
    end
  end

  // The new flit's data is written one cycle after the take, so the crossbar
  // can still read the retired flit's last lanes from the same slot.
  assign target_slot = keep_older ? ~swap : swap;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      older        <= '0;
      younger      <= '0;
      swap         <= 1'b0;
      slot_write_q <= '0;
    end else begin
      older        <= older_next;
      younger      <= younger_next;
      swap         <= swap ^ (~keep_older & keep_younger);
      slot_write_q <= {head_take & target_slot, head_take & ~target_slot};
    end
  end

  // CROSSBAR SELECTS
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      port_select_next[16*slice +: 8]     = first_lane[slice];
      port_select_next[16*slice + 8 +: 8] = second_lane[slice];
    end
  end

  assign lane_slot_next = {8{swap}} ^ ~older_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_select_q <= '0;
      lane_slot_q   <= '0;
    end else begin
      port_select_q <= port_select_next;
      lane_slot_q   <= lane_slot_next;
    end
  end

  // SLICE CREDITS
  // Returns are added and the thresholds compared before the late sent count,
  // which then only selects.
  for (genvar slice = 0; slice < 4; slice++) begin : g_credit
    assign credit_plus[slice] = credit[slice]
                              + 5'(credit_return[2*slice])
                              + 5'(credit_return[2*slice+1]);
    assign credit_less_one[slice] = credit_plus[slice] - 5'd1;
    assign credit_less_two[slice] = credit_plus[slice] - 5'd2;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit[slice]     <= CREDIT_RESET;
        credit_one[slice] <= 1'b1;
        credit_two[slice] <= 1'b1;
      end else if (sent[slice][1]) begin
        credit[slice]     <= credit_less_two[slice];
        credit_one[slice] <= |credit_less_two[slice];
        credit_two[slice] <= |credit_less_two[slice][4:1];
      end else if (sent[slice][0]) begin
        credit[slice]     <= credit_less_one[slice];
        credit_one[slice] <= |credit_less_one[slice];
        credit_two[slice] <= |credit_less_one[slice][4:1];
      end else begin
        credit[slice]     <= credit_plus[slice];
        credit_one[slice] <= |credit_plus[slice];
        credit_two[slice] <= |credit_plus[slice][4:1];
      end
    end
  end

  assign port_select  = port_select_q;
  assign lane_slot    = lane_slot_q;
  assign slot_write   = slot_write_q;
  assign window_level = 2'(|older) + 2'(|younger);

endmodule
