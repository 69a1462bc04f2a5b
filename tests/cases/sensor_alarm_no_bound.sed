/-from \$alarm/d
