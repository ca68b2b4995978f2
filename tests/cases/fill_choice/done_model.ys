# Judged-return model for the split induction

prep -top done_top

# Leave the full flags free, which covers every choice among OPEN entries
cutpoint w:entries.complete

# Map the state arrays to flops and fold their constant-index reads
memory_map
opt -full

# Flatten and free the undriven nets
flatten
setundef -undriven -anyseq
opt -full
chformal -lower
