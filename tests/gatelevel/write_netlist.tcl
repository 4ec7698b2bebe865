read_db $::env(ODB)
write_verilog $::env(NETLIST)

# the netlist names the database that it came from, for the reports
set stamp [clock format [file mtime $::env(ODB)] -format "%Y-%m-%d %H:%M"]
set file [open $::env(NETLIST)]
set text [read $file]
close $file
set file [open $::env(NETLIST) w]
puts $file "// written from $::env(ODB) ($stamp)"
puts -nonewline $file $text
close $file
