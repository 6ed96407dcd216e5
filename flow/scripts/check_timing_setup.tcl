# Unconstrained endpoints, unclocked registers or missing port delays stop the stage

set findings [string trim [captured {check_setup -verbose}]]
if {$findings ne ""} {
  error "check_setup:\n$findings"
}
puts "check_setup: clean"
