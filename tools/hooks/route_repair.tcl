# Crosstalk cures
# The setting is kept in the database, so the later repairs leave them out too.
if {[info exists route_crosstalk_repair] && !$route_crosstalk_repair} {
  set_signoff_parts -noise_cures 0
}
