# Repair aims of the router's own

# Spend area for slack at the level's price, and close every end within reach
# The router's repair stops where a step costs more area than its price of
# speed allows; a level with room to spare sets a higher price.
if {[info exists ::repair_area_per_period]} {
  set_opt_config -area_per_period $::repair_area_per_period -close_reachable 1
  puts "repair: area per period $::repair_area_per_period, ends within reach closed"
}
