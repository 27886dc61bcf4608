set kit $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}

foreach path [list $::env(TOP_NETLIST) $::env(PARTITION_NETLIST) $::env(TOP_SPEF) $::env(PARTITION_SPEF)] {
  if {![file readable $path]} {
    error "flat: cannot read $path"
  }
}

# one corner a session, as sign-off times it
set libs {}
foreach group [list INVBUF_%_${corner}_nldm_220122.lib.gz SIMPLE_%_${corner}_nldm_211120.lib.gz \
                 AO_%_${corner}_nldm_211120.lib.gz OA_%_${corner}_nldm_211120.lib.gz \
                 SEQ_%_${corner}_nldm_220123.lib] {
  foreach vt {RVT LVT SLVT} {
    lappend libs $kit/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
lappend libs $kit/lib/NLDM/fakeregfile_64x64.lib
foreach lib $libs {
  read_liberty $lib
}

# both levels' routed netlists, linked flat, each with its own parasitics
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design wbs_top
foreach instance $partitions {
  if {[get_cells -quiet $instance] eq ""} {
    error "flat: no instance $instance in $::env(TOP_NETLIST)"
  }
}

# scenes first, so that the parasitics reach both modes
foreach mode {func shift} {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty $libs
}
read_spef $::env(TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(PARTITION_SPEF)
}

# The partition's own crossing bounds between cache_clk and its ch_clk,
# restated for each copy, since the top's constraints see none of them.
proc partition_crossings {} {
  foreach channel {0 1 2 3} {
    set channel_clock [get_clocks -quiet ch_clk$channel]
    if {$channel_clock eq ""} {
      continue
    }
    set_max_delay -ignore_clock_latency 1000 -from [get_clocks cache_clk] -to $channel_clock
    set_false_path -hold -from [get_clocks cache_clk] -to $channel_clock
    set_max_delay -ignore_clock_latency 1000 -from $channel_clock -to [get_clocks cache_clk]
    set_false_path -hold -from $channel_clock -to [get_clocks cache_clk]
  }
}

# The port budgets count from the mean clock arrival at the port registers of
# each interface, which only a mode with a scene can measure, so the
# constraints come after the scenes. The intake, lookup and APB port registers
# are top registers, and the channel port registers sit in the partitions on
# ch_clk. The partitions' cache_clk pins are held at 0 while the constraints
# are read, which leaves their cache_clk registers out of the cache_clk mean,
# and are released after. Their ch_clk pins are left alone, so each ch_clkK
# mean takes in its channel's port registers.
source flow/common/stage.tcl
set partition_clock_drivers {}
foreach instance $partitions {
  set net [get_nets -of_objects [get_pins $instance/cache_clk]]
  set driver [get_pins -quiet -of_objects $net -filter {direction == output}]
  if {[llength $driver] != 1} {
    error "flat: $instance/cache_clk has [llength $driver] drivers, not one"
  }
  lappend partition_clock_drivers $driver
}
foreach mode {func shift} {
  set_mode $mode
  set ::clock_tree_built 1
  set_case_analysis 0 $partition_clock_drivers
  read_constraints $::env([string toupper $mode]_SDC)
  unset_case_analysis $partition_clock_drivers
  if {$mode eq "func"} {
    partition_crossings
  }
}
set_mode func

# every loaded net needs parasitics, in both modes; tie cells and unloaded outputs need none
foreach mode {func shift} {
  set_mode $mode
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set bare {}
  foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {[string match Found* $name]} {
      break
    }
    if {$name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "flat: unparsed line of the annotation report: $line"
    }
    if {[get_cells -quiet -of_objects $pin -filter {ref_name =~ TIE*}] ne ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter {direction == input}]] > 0} {
      lappend bare $name
    }
  }
  if {[llength $bare] > 0} {
    error "flat: [llength $bare] loaded drivers in $mode without parasitics, first [lrange $bare 0 4]"
  }
}
set_mode func
