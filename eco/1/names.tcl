# Under a kept module the tree builder escapes the slashes in its names, while the
# rest keep them plain. Sign-off renames them to the plain form before it extracts,
# and its parasitics match only that form.
if {[[ord::get_db] hasHierarchy]} {
  error "the database is hierarchical, and sign-off reads it flat from DEF"
}
set block [ord::get_db_block]
set named [concat [$block getInsts] [$block getNets]]
if {[lsearch -regexp [lmap object $named { $object getName }] {[^\\]/}] >= 0} {
  foreach object $named {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
    }
  }
}
