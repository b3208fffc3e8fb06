# The clock tree and reset tree stages named each new net after its buffer, and a SPEF's
# name map then holds one name for two objects, which left those nets without parasitics
# at sign-off. Such nets take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "nets renamed: $renamed"
