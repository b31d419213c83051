# met_tready's output delay for setup 0.2 ns smaller than the hand-off wrote it
/^set_output_delay -?[0-9.]+ -clock \[get_clocks \{met_clk\}\] -max .*\[get_ports \{met_tready\}\]$/ {
    $2 = sprintf("%.4f", $2 - 0.2)
    edited++
}
{ print }
END { if (edited != 1) { print "early_output: " edited + 0 " lines edited, not 1" > "/dev/stderr"; exit 1 } }
