source flow/common/scenes.tcl

# The partition has a view per corner and the buffer macro a typical one only.
read_liberty $buffer_lib
foreach corner $corners {
  read_liberty $::env(PARTITION_LIB_$corner)
  dict lappend corner_libs $corner $buffer_lib $::env(PARTITION_LIB_$corner)
}
