# HOLD BUFFER OF A RAY QUEUE LINK MOVED TO ANOTHER REGISTER
disconnect hold7337/A
connect hold7337/A _05636_
