# Rows from 190 um up removed, so D's core is 1.135:1 within its die
/^ROW [^ ]* [^ ]* [0-9]* 19[0-9][0-9][0-9][0-9] /d
/^ROW [^ ]* [^ ]* [0-9]* 20[0-9][0-9][0-9][0-9] /d
