# Yosys, at the end of the synthesis read: every unpacked array becomes flip-flops here, one
# register for each element. Left as a memory, it is widened before it is mapped (four words of
# 56 bits for dir_count's 32 of 7), and its flops then take names like dir_count[3][20] that
# belong to no register of the RTL. Mapped here, they are named as the RTL's are: dir_count[26][6].
memory_collect
memory_map
