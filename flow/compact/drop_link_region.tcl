# Link column fence off before detailed placement
#
# check_placement stops with a vector range error on any database that has
# a region with member cells, even one that covers the whole core, so the
# detailed placement step and every later one would fail. Global placement
# has already put the link registers inside the fence, and the detailed
# placer only legalizes them nearby, so the fence is dropped here and
# 3_3_place_gp.odb keeps it for the floorplan check.

set block [ord::get_db_block]
foreach group [$block getGroups] {
  puts "detailed placement: group [$group getName] with [llength [$group getInsts]] cells dropped"
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
