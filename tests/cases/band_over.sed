s/band B utilization of this netlist: [0-9.]*/band B utilization of this netlist: 0.5030/
