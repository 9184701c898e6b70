# Run before flattening, to keep the register names that sign-off's RTL comparison pairs by. Each
# selection asserts its count, so that a renamed or added register stops synthesis instead of
# silently losing its partner.
yosys proc
yosys memory_collect

# Register arrays of up to 64 entries, and the larger ones with at most 8 read ports, are mapped to
# flip-flops here, without widening and without merging read-address registers into the ports.
# Otherwise memory_share joins constant-index writes into wide ports, opt_mem_widen packs several
# elements into one word, and memory_dff folds a named read-address register into the port, which
# memory_map then rebuilds as unnamed copies. The remaining large arrays (many read ports) keep the
# stock path, because mapping them before optimization takes gigabytes.
yosys select -set early_arrays t:\$mem_v2 r:SIZE<=64 %i t:\$mem_v2 r:RD_PORTS<=8 %i %u
yosys select -assert-count 64 @early_arrays
yosys memory -nowiden -nordff @early_arrays

# Registers whose next states are equal in the RTL: opt_merge would keep one flip-flop under one name.
yosys select -set equal_regs w:release_index w:release_age w:word_a_addr w:word_b_addr \
  w:rebuild_finish w:walker_set_rebuilt %u %u %u %u %u %ci1:+\[Q\] t:\$dff t:\$adff %u %i
yosys select -assert-count 6 @equal_regs
yosys setattr -set keep 1 @equal_regs

# The walker's group operation register: FSM extraction would recode it one-hot under its own name.
yosys select -set group_op w:walker_group_op %ci1:+\[Q\] t:\$dff t:\$adff %u %i %co1:+\[Q\] \
  w:walker_group_op %i
yosys select -assert-count 1 @group_op
yosys setattr -set fsm_encoding {"none"} @group_op
