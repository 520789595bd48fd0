# Settings of the derivative's stages after the floorplan, with the updated
# kit loaded

set h2_dont_use [concat $dont_use_cells $kit_banned_cells]

# the path groups of the figures, under the top's instance
set prefixed_groups {}
foreach {group patterns} $margin_groups {
    lappend prefixed_groups $group [lmap pattern $patterns {
        expr {[string match {\**} $pattern] ? $pattern : "$instance_prefix$pattern"}
    }]
}
set margin_groups $prefixed_groups
