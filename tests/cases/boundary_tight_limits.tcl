# budgets far beyond any broadcast, so that the report must fail
set chunk_hold_budget 1000
set control_hold_budget 1000
set block_hold_budget 1000
set load_hold_budget 1000
