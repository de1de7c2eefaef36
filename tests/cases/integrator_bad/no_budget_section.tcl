# The integration note comes without its section on port budgets.
set channel [open $budget_doc]
set text [read $channel]
close $channel
set budget_doc $work_dir/integration_without_budgets.rst
set channel [open $budget_doc w]
puts -nonewline $channel [regsub {\nPort budgets\n-+\n} $text "\nBudgets\n"]
close $channel
