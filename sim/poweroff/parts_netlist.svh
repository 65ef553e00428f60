// Partition instances and their SRAM arrays in the final netlists
`define BPA_PART0(top) top.u_part0
`define BPA_PART1(top) top.u_part1
`define BPA_PART2(top) top.u_part2
`define BPA_PART3(top) top.u_part3

// Words take arbitrary values, the same in both copies, in place of X
`define BPA_CLEAR_SRAMS(p) \
  for (int word = 0; word < 256; word++) begin \
    p.\u_collar.u_mask.u_ram .mem[word] = sram_word(0, word); \
    p.\u_collar.u_sum0.u_ram .mem[word] = sram_word(1, word); \
    p.\u_collar.u_sum1.u_ram .mem[word] = sram_word(2, word); \
    if (word < 64) \
      p.\u_collar.u_hist.u_ram .mem[word] = sram_word(3, word); \
  end

// Every flop and latch of both netlists, for the random start
`include "start_top.svh"
`include "start_part.svh"
