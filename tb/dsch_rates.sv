// Load-enable rates of the gated registers
`timescale 1ns/1ps

module dsch_rates;

  // Wrap the locked bench unchanged
  dsch_tb bench ();

  // QUEUE_DEPTH of rtl/dsch.v, which make enable-check passes with -GDEPTH
  parameter int DEPTH = 96;

  longint cycles;
  longint slot_loads, slot_dirty, slot_pick, slot_offer;
  longint class_loads, headroom_loads, flag_loads, victim_loads;
  int     slot_count [64];
  int     master_count [16];

  wire clk = bench.dut.clk_sch;
  wire rst = bench.dut.u_candidate.rst;

  wire [63:0]    slot_load, slot_dirty_now;
  wire [DEPTH-1:0] flag_load;
  wire [31:0]    victim_load;

  genvar i, s;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_m
      for (s = 0; s < 4; s = s + 1) begin : g_s
        assign slot_load[4*i+s]      = bench.dut.u_candidate.g_master[i].g_subset[s].slot_load;
        assign slot_dirty_now[4*i+s] = bench.dut.u_candidate.g_master[i].g_subset[s].dirty;
      end
    end
    for (i = 0; i < DEPTH; i = i + 1) begin : g_e
      assign flag_load[i] = bench.dut.u_queue.g_entry[i].flag_load;
    end
    for (i = 0; i < 32; i = i + 1) begin : g_v
      assign victim_load[i] = bench.dut.u_hdr_cache.g_victim[i].group_load;
    end
  endgenerate

  initial begin
    cycles = 0;
    slot_loads = 0; slot_dirty = 0; slot_pick = 0; slot_offer = 0;
    class_loads = 0; headroom_loads = 0; flag_loads = 0; victim_loads = 0;
    foreach (slot_count[k]) slot_count[k] = 0;
    foreach (master_count[k]) master_count[k] = 0;
  end

  always @(posedge clk) begin
    if (!rst) begin
      cycles         <= cycles + 1;
      slot_loads     <= slot_loads + $countones(slot_load);
      slot_dirty     <= slot_dirty + $countones(slot_dirty_now);
      slot_pick      <= slot_pick + $countones(bench.dut.u_candidate.pick_slot);
      slot_offer     <= slot_offer + $countones(bench.dut.u_candidate.offer_slot);
      class_loads    <= class_loads + $countones(bench.dut.u_candidate.class_change);
      headroom_loads <= headroom_loads + $countones(bench.dut.u_arbiter.headroom_load);
      flag_loads     <= flag_loads + $countones(flag_load);
      victim_loads   <= victim_loads + $countones(victim_load);
      for (int k = 0; k < 64; k++)
        slot_count[k] <= slot_count[k] + slot_load[k];
      for (int k = 0; k < 16; k++)
        master_count[k] <= master_count[k] + bench.dut.u_arbiter.headroom_load[k];
    end
  end

  // Check the candidate's offered slot against the arbiter's ranking in every cycle
  // The candidate loads a slot's next entry at its pick only in the slot that it
  // ranks as offered, so the arbiter must pick from that slot.
  always @(posedge clk) begin
    if (!rst) begin
      if (bench.dut.u_candidate.rotation != bench.dut.u_arbiter.rotation)
        $error("dsch_rates: the candidate's rotation %0d differs from the arbiter's %0d, so an offer ranked a slot other than the arbiter's",
               bench.dut.u_candidate.rotation, bench.dut.u_arbiter.rotation);
      for (int k = 0; k < 16; k++)
        if (bench.dut.u_candidate.offer_slot[4*k +: 4] != bench.dut.u_arbiter.offer_slot[4*k +: 4])
          $error("dsch_rates: master %0d's offer ranked a slot other than the arbiter's (%b against %b)",
                 k, bench.dut.u_candidate.offer_slot[4*k +: 4], bench.dut.u_arbiter.offer_slot[4*k +: 4]);
    end
  end

  function automatic real pct(longint count, longint groups);
    return cycles == 0 ? 0.0 : 100.0 * count / (cycles * groups);
  endfunction

  final begin
    int smax, hmax;
    smax = 0; hmax = 0;
    foreach (slot_count[k]) if (slot_count[k] > smax) smax = slot_count[k];
    foreach (master_count[k]) if (master_count[k] > hmax) hmax = master_count[k];
    $display("RATE cycles %0d", cycles);
    $display("RATE candidate_slot %.3f %% (dirty %.3f, picked %.3f, offered %.3f; busiest slot %.3f %%)",
             pct(slot_loads, 64), pct(slot_dirty, 64), pct(slot_pick, 64), pct(slot_offer, 64), pct(smax, 1));
    $display("RATE candidate_class %.3f %%", pct(class_loads, DEPTH));
    $display("RATE headroom %.3f %% (busiest master %.3f %%)", pct(headroom_loads, 16), pct(hmax, 1));
    $display("RATE queue_flags %.3f %%", pct(flag_loads, DEPTH));
    $display("RATE victim_group %.3f %%", pct(victim_loads, 32));
  end

endmodule
