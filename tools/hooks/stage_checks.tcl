# Checks by which each layout stage ends under --no-guess: a stop at anything dropped or guessed
# (a constraint that matches nothing), an unconstrained endpoint, an illegal placement or macro,
# or a supply pin off the grid. Between the scan swap and the stitch the SI pins float, and until
# legalization the cells are off the rails, so those stages check only what holds then.
switch -- $stage {
  floorplan { check_run {clocked timed} }
  pdn { check_run {power_grid} }
  scan_swap { check_run {power_grid} }
  global_place { check_run {clocked} }
  scan_stitch { check_run {clocked} }
  detail_place { check_run {placement power_grid clocked timed} }
  default { error "stage_checks: unknown stage $stage" }
}
