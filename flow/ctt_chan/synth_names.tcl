# Register names for the RTL check, run by ORFS right after reading the RTL

# Arrays to flops
# The memory passes of synthesis join arrays that are read at fixed indices
# into wide words (u_allocator.entry_index into two 32-bit words,
# u_record_pipe.queue_index and queue_record into two words each), and the
# flops then carry word names that no RTL register has. These three become
# one flop word per element here, before those passes see them. The other
# arrays keep their element names anyway and stay with the memory passes,
# because mapping every array of up to eight elements here gave 10% more
# cells (runs/ctt_chan_synth_names.rst).
memory_collect {ctt_allocator*/m:entry_index} {ctt_record_pipe*/m:queue_index} {ctt_record_pipe*/m:queue_record}
select -assert-count 3 {t:$mem_v2}
memory_map {t:$mem_v2}

# Duplicate record field
# alloc_record holds entry_length twice (bits 45:33 and 32:20). Synthesis
# would merge the two flop sets and leave the RTL's bits 32:20 without flops
# of their own. keep holds them apart and still lets the constant bit 63 go.
select -assert-count 1 {ctt_allocator*/w:alloc_record} {%ci1:+[Q]} {ctt_allocator*/t:$dff} %i
setattr -set keep 1 {ctt_allocator*/w:alloc_record} {%ci1:+[Q]} {ctt_allocator*/t:$dff} %i
