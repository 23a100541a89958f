{
  "about": "Second metal-only round of option revb, on its routed database (flow/scripts/eco_revb/skew.py). Each entry gives its reason.",
  "clock_pins": [
    {
      "instance": "_51014_", "pin": "CLK", "net": "clknet_leaf_1_clk_regs",
      "reason": "The clock gate of the u_arbiter.ahead registers (its enable tied high by the patch) moves from the macro branch's leaf clknet_leaf_2_clk to the nearest leaf of the register tree, about 75 ps later at SS. Every path into u_arbiter.ahead gains that time (the patch's paths from the wait counts and the credits missed by up to 66 ps), and the paths from those registers keep over 130 ps at SS."
    },
    {
      "instance": "u_inflight.pending[31]$_DFF_P_", "pin": "CLK", "net": "clknet_leaf_74_clk_regs",
      "reason": "Revision A's path from u_inflight.order_read to this register lost 6 ps to the changed wires near it; the leaf 13 um away is about 6.5 ps later at SS, and the paths from the register keep over 340 ps."
    },
    {
      "instance": "u_alu.forward[18]$_DFF_P_", "pin": "CLK", "net": "clknet_leaf_80_clk_regs",
      "reason": "As for u_inflight.pending[31]: the path from u_inflight.order_read missed by 0.2 ps; the leaf 14 um away is about 6.5 ps later at SS, and the paths from the register keep over 200 ps."
    }
  ],
  "delays": [
    {
      "instance": "u_arbiter.ahead[3][2]$_SDFFCE_PN1P_", "pin": "SI",
      "spares": ["spare_18_buf_0", "spare_20_inv_0", "spare_20_inv_1", "spare_20_inv_2", "spare_20_inv_3"],
      "reason": "Scan entry of the u_arbiter.ahead registers from u_inflight.key[1][183], whose clock stays early: hold at FF fell to -48 ps with the later clock."
    },
    {
      "instance": "u_arbiter.ahead[3][1]$_SDFFCE_PN1P_", "pin": "SI",
      "spares": ["spare_6_inv_2", "spare_18_inv_2"],
      "reason": "The other scan entry of the u_arbiter.ahead registers, from u_front.u_fuse.entry_word[324]: hold at FF fell to -3 ps with the later clock."
    },
    {
      "instance": "u_alu.forward[18]$_DFF_P_", "pin": "SI",
      "spares": ["spare_69_buf_0"],
      "reason": "The later clock of u_alu.forward[18] leaves its scan input about 0 ps of hold at FF."
    },
    {
      "instance": "hold4567", "pin": "A",
      "spares": ["spare_15_buf_0"],
      "reason": "Scan input scan_in[1]: the option's clock tree reads a few ps later than revision A's after the routes, and the top's hold from its scan_in[9] to the slice's scan_in[1] fell to -2.6 ps at FF in shift and capture (from +5.2 ps with revb_carry)."
    },
    {
      "instance": "g_queue[1].u_queue.read_addr[4]$_SDFFE_PN0P_", "pin": "SI",
      "spares": ["spare_9_inv_1", "spare_9_inv_2"],
      "reason": "Scan input scan_in[2], first register of its chain: the top's hold from its scan_in[10] fell to +0.2 ps at FF in shift and capture (from +4.0 ps with revb_carry)."
    }
  ],
  "reroute": ["_05175_", "eco_revb_917", "net4405"],
  "reroute_reason": "The first route left an M3 end-of-line and spacing marker between _05175_ and VDD at (62.3, 49.4) um, and this round's first route left M3 spacing markers between VSS's via stack at x = 59.1 um and eco_revb_917 (y = 49.2 um) and net4405 (y = 51.9 um)."
}
