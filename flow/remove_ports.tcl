# Copy of a netlist with some ports of its top module turned into internal wires
# tclsh flow/remove_ports.tcl INPUT OUTPUT TOP PORT..

lassign $argv input output top
set ports [lrange $argv 3 end]

set channel [open $input]
set text [read $channel]
close $channel

# Top module
set header_pattern "(?:^|\n)\\s*module\\s+$top\\s*\\(\[^;\]*\\)\\s*;"
if {![regexp -indices $header_pattern $text header]} {
    puts stderr "remove_ports: no module $top in $input"
    exit 1
}
lassign $header header_start header_end
set body_end [string first "endmodule" $text $header_end]
if {$body_end < 0} {
    puts stderr "remove_ports: module $top in $input has no end"
    exit 1
}
set header_text [string range $text $header_start $header_end]
set body [string range $text [expr {$header_end + 1}] [expr {$body_end - 1}]]

# Port list
set open_paren [string first "(" $header_text]
set close_paren [string last ")" $header_text]
set kept {}
set removed {}
foreach name [split [string range $header_text [expr {$open_paren + 1}] [expr {$close_paren - 1}]] ","] {
    set name [string trim $name]
    if {$name in $ports} {
        lappend removed $name
    } else {
        lappend kept $name
    }
}
set header_text "[string range $header_text 0 $open_paren][join $kept ",\n    "][string range $header_text $close_paren end]"

# Declarations
foreach port $ports {
    if {$port ni $removed} {
        puts stderr "remove_ports: $top in $input has no port $port"
        exit 1
    }
    set name [string map {\\ \\\\ . \\. \[ \\\[ \] \\\] $ \\$} $port]
    set count [regsub -all -line "^(\\s*)(?:input|output|inout)(\\s+(?:wire\\s+)?(?:signed\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?$name\\s*;)" \
        $body {\1wire\2} body]
    if {$count != 1} {
        puts stderr "remove_ports: port $port of $top in $input has $count declarations"
        exit 1
    }
}

set channel [open $output w]
puts -nonewline $channel "[string range $text 0 [expr {$header_start - 1}]]$header_text$body[string range $text $body_end end]"
close $channel
