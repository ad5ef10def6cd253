# Cell and net names in the databases hold the divider, and in the flat
# netlists they are escaped identifiers. The parasitics are escaped to match,
# or OpenSTA takes each name for a path through the hierarchy.
escape_spef() {
  sed '/^\*DIVIDER/!s#/#\\/#g' "$1" >"$2"
}
