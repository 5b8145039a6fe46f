# Two cone compare stages with their multipliers cut at the product
hierarchy -top cluster_compare_masking
proc
flatten

# Drive each product from the miter's free input and bring the operands out to the miter
connect -set original.u_multiplier.product original_product
connect -set mutant.u_multiplier.product mutant_product
connect -set original_multiplicand original.multiplicand
connect -set original_multiplier original.multiplier
connect -set mutant_multiplicand mutant.multiplicand
connect -set mutant_multiplier mutant.multiplier
opt_clean
opt -full
