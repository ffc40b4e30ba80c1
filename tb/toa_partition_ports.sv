// Turns on the checks at the chain partitions' ports in the top-level testbench.
`define TOA_PARTITION_PORTS
