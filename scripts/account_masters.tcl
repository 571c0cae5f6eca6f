foreach name {ACCOUNT_DB ACCOUNT_MASTERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "account: $name is not set"
  }
}
if {![file readable $::env(ACCOUNT_DB)]} {
  error "account: cannot read $::env(ACCOUNT_DB)"
}

# One row per placed cell of an earlier stage's database, for the resizing since.
read_db $::env(ACCOUNT_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set rows [open $::env(ACCOUNT_MASTERS) w]
puts $rows [join {name master area} \t]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    continue
  }
  puts $rows [join [list [string map {\\ {}} [$inst getName]] [$master getName] \
    [format %.4f [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]] \t]
}
close $rows
