// Sizing of the table: 4 or 2 slots a bucket
`define RCT_SLOTS_PER_BUCKET 4
