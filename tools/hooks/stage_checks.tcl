# Checks by which each layout stage ends under --no-guess: a stop at anything dropped or guessed
# (a constraint that matches nothing), an unconstrained endpoint, an illegal placement or macro,
# or a supply pin off the grid. Between the scan swap and the stitch the SI pins float, and until
# legalization the cells are off the rails, so those stages check only what holds then. From the clock
# tree on, the session has two corners, and the checks' own commands name none (STA-1556).
switch -- $stage {
  floorplan { check_run {clocked timed} }
  pdn { check_run {power_grid} }
  scan_swap { check_run {power_grid} }
  spare_plan { check_run {power_grid} }
  spares { check_run {power_grid} }
  global_place { check_run {clocked} }
  scan_stitch { check_run {clocked} }
  detail_place { check_run {placement power_grid clocked timed} }
  cts { check_run -allow STA-1556 {placement power_grid clocked timed} }
  global_route { check_run -allow STA-1556 {placement power_grid clocked timed} }
  detail_route { check_run -allow STA-1556 {placement power_grid routed route_violations antennas clocked timed} }
  eco { check_run -allow STA-1556 {placement power_grid routed route_violations antennas clocked timed} }
  finish { check_run -allow STA-1556 {placement power_grid routed route_violations antennas clocked timed} }
  metal_eco { check_run -allow STA-1556 {placement power_grid routed route_violations antennas clocked timed} }
  metal_finish { check_run -allow STA-1556 {placement power_grid routed route_violations antennas clocked timed} }
  default { error "stage_checks: unknown stage $stage" }
}
