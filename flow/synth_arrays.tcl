# Register arrays of up to 64 entries are mapped to flip-flops here, before synthesis, without widening.
# Otherwise memory_share joins their constant-index writes into wide ports and opt_mem_widen packs several
# elements into one word, whose flip-flops lose the element names that the RTL comparison pairs by.
# Larger arrays keep the stock path, because mapping them before optimization takes gigabytes.
yosys proc
memory_collect
memory -nowiden -nordff t:\$mem_v2 r:SIZE<=64 %i
