# -----------------------------------------------------------------------------
# eco2_top_history.tcl : ECO history abstract in the routed top
# -----------------------------------------------------------------------------

# OpenDB swaps a master only for one with the same pins, so the history
# instance is made again on the ECO abstract, at the same place, with the
# same name and nets. The base abstract's library is then removed, so that
# the database holds one master of that name. No Liberty is read here.
read_db $::env(ECO_BASE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

set history ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "pec_history" } {
    set history $inst
  }
}
if { $history == "" } {
  error "no pec_history instance in $::env(ECO_BASE_ODB)"
}

set name      [$history getName]
set location  [$history getLocation]
set orient    [$history getOrient]
set status    [$history getPlacementStatus]
set base_lib  [[$history getMaster] getLib]
set base_pins [[$history getMaster] getMTermCount]
set nets [dict create]
foreach iterm [$history getITerms] {
  if { [$iterm getNet] != "NULL" } {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
}

odb::dbInst_destroy $history
odb::dbLib_destroy $base_lib
read_lef $::env(ECO_HISTORY_LEF)

set master [$db findMaster pec_history]
set history [odb::dbInst_create $block $master $name]
$history setOrient $orient
$history setLocation {*}$location
$history setPlacementStatus $status
dict for { pin net } $nets {
  set iterm [$history findITerm $pin]
  if { $iterm == "NULL" } {
    error "the ECO abstract has no pin $pin"
  }
  $iterm connect $net
}

utl::report "History $name: [$master getMTermCount] pins where the base had $base_pins,\
  [dict size $nets] nets joined again, placed at $location $orient ($status)"
write_db $::env(ECO_SWAP_ODB)
