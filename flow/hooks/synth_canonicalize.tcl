# slang reads every unpacked array as a memory, and the coarse passes then fold its words into one
# wide word (line[0][263]). mapped to flip-flops here, each word keeps its own index (line[32][7])
# as in the RTL, so the rtl check can pair the registers by name.
memory_collect
memory_map
opt_clean
