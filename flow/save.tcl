# Stage output: the database, and a DEF where another tool reads the layout

write_db $env(STAGE_OUTPUT)
if {[info exists env(STAGE_DEF)] && $env(STAGE_DEF) ne ""} {
  write_def $env(STAGE_DEF)
}
