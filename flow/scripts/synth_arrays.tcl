# Register arrays to flip-flops

# Collect the arrays without widening them. The stock synthesis merges the
# constant-address ports of a shifting array into wide words, and its
# flip-flops then come out named by the bits of those words rather than by
# the array index (queue_entry[0][100] for queue_entry[16][4]).
memory -nomap -nowiden

# Stop on an array too large for flip-flops, as the stock synthesis would
set limit $::env(SYNTH_MEMORY_MAX_BITS)
foreach path [split [string trim [tee -q -s result.string select -list t:\$mem_v2]] "\n"] {
  set index [string first "/" $path]
  set module [string range $path 0 [expr {$index - 1}]]
  set instance [string range $path [expr {$index + 1}] end]
  set width [rtlil::get_param -uint $module $instance WIDTH]
  set size [rtlil::get_param -uint $module $instance SIZE]
  puts "synth_arrays: $path is $size x $width"
  if {$width * $size > $limit} {
    error "synth_arrays: $path holds [expr {$width * $size}] bits, over SYNTH_MEMORY_MAX_BITS ($limit)"
  }
}

# Map each word to its own flip-flops
memory_map
